# hrc4: the four-channel derivative, release 1.3's function at two lanes, as a block of its
# own. Its sources are a copy of release 1.3's patched sources with hrc4/top.patch, which
# names the top hrc4 with LANES at 2, and hrc4/bench.patch. The tool rules are in
# tools/hrc4.mk.

HRC4_BUILD := $(abspath $(BUILD))/hrc4
HRC4_SOURCES := $(HRC4_BUILD)/src
HRC4_PATCHES := hrc4/top.patch $(wildcard hrc4/bench.patch)

include tools/hrc4.mk

.PHONY: hrc4-sources hrc4-synth

# Sources
$(HRC4_BUILD)/design.json: $(HRC4_PATCHES) $(ADAPT_BUILD)/design.json eco/design_copy.py
	rm -rf $(HRC4_SOURCES) && mkdir -p $(HRC4_SOURCES)
	cd $(ADAPT_SOURCES) && cp -r --parents rtl model tb tests design.json $(HRC4_SOURCES)
	mv $(HRC4_SOURCES)/rtl/hrc.sv $(HRC4_SOURCES)/rtl/hrc4.sv
	for file in $(HRC4_PATCHES); do \
	    patch -d $(HRC4_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$file || exit 1; done
	$(PYTHON) eco/design_copy.py $(HRC4_SOURCES)/design.json $(patsubst $(CURDIR)/%,%,$(HRC4_SOURCES)) > $@

# Synthesis follows the content of the sources, not the dates of the fresh copy
$(HRC4_BUILD)/rtl.sha: $(HRC4_BUILD)/design.json
	$(PYTHON) flow/design_files.py $< | grep -v '^+incdir' | xargs sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

hrc4-sources: $(HRC4_BUILD)/design.json

hrc4-synth: $(HRC4_SYNTH)/hrc4.v
