# Tools of hrc4: gatesyn synthesizes the hrc4 sources with the script of hrc.

HRC4_SYNTH := $(HRC4_BUILD)/synth

$(HRC4_SYNTH)/hrc4.v: $(HRC4_BUILD)/rtl.sha tools/synth.tcl constraints/hrc_func.sdc flow/design_files.py
	mkdir -p $(HRC4_SYNTH)
	$(PYTHON) flow/design_files.py $(HRC4_BUILD)/design.json > $(HRC4_SYNTH)/files.f
	$(PINNED) gatesyn --run-record $(HRC4_SYNTH)/run.json tools/synth.tcl $(HRC4_SYNTH)/files.f $(HRC4_SYNTH) \
	    $(FLOW_THREADS) hrc4 > $(HRC4_SYNTH)/synth.log 2>&1 || { tail -40 $(HRC4_SYNTH)/synth.log; exit 1; }
	$(PYTHON) flow/cell_report.py $@ $(SLOW_LIBS) > $(HRC4_SYNTH)/cells.txt
	grep -E "^(cells|registers|area|worst slack)" $(HRC4_SYNTH)/results.txt
