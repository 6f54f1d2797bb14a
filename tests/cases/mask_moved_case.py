# The layout with its first standard cell moved right by one site, for the mask list
#
# klayout -zz -r tests/cases/mask_moved_case.py -rd gds=IN.gds -rd out=OUT.gds

import pya

layout = pya.Layout()
layout.read(globals()["gds"])
top = layout.top_cell()
site = int(round(0.48 / layout.dbu))
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("sg13g2_inv_"):
        print(f"moved {layout.cell(instance.cell_index).name} at {instance.cplx_trans} by 0.48 um")
        instance.transform(pya.Trans(site, 0))
        break
layout.write(globals()["out"])
