# Written by eco/frozen_table.py from the changes that eco/target_netlist.tcl
# reports. The target ECO starts from release 1.2's signed database and keeps
# its ports, pins, pin order, outline, placement and clock tree. The
# exceptions are the cells of the old logic that the change removes, the new
# registers with the new clock gate, and the leaf buffers that the new
# registers need: two under the new gate, whose twelve registers exceed the
# fanout limit of 8, and one for registers that found no free site beside
# their leaf.
[frozen]
start = "build/flow/results/ihp-sg13g2/sls_engine/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_26039_",
    "_26040_",
    "_26042_",
    "_26043_",
    "_26044_",
    "_26309_",
    "_26310_",
    "_26311_",
    "_26312_",
    "_26313_",
    "_26314_",
    "_26315_",
    "_26316_",
    "_26318_",
    "_26319_",
    "_26320_",
    "_26324_",
    "_26325_",
    "_26326_",
    "_26327_",
    "_26328_",
    "_26330_",
    "_26331_",
    "_26332_",
    "_26333_",
    "_26334_",
    "_26335_",
    "_26336_",
    "_26337_",
    "_26338_",
    "_26339_",
    "_26340_",
    "_26341_",
    "_26342_",
    "_26343_",
    "_26344_",
    "_26346_",
    "_26347_",
    "_26348_",
    "_26349_",
    "_26350_",
    "_26351_",
    "_26352_",
    "_26354_",
    "_26355_",
    "_26356_",
    "_26357_",
    "_26358_",
    "_26359_",
    "_26360_",
    "_26361_",
    "_27025_",
    "_27026_",
    "_27029_",
    "_27030_",
    "_27035_",
    "_27602_",
    "_27825_",
    "_27831_",
    "u_ahb.target[0]$_DFF_PN0_",
    "u_ahb.target[10]$_DFF_PN0_",
    "u_ahb.target[11]$_DFF_PN0_",
    "u_ahb.target[1]$_DFF_PN0_",
    "u_ahb.target[2]$_DFF_PN0_",
    "u_ahb.target[3]$_DFF_PN0_",
    "u_ahb.target[4]$_DFF_PN0_",
    "u_ahb.target[5]$_DFF_PN0_",
    "u_ahb.target[6]$_DFF_PN0_",
    "u_ahb.target[7]$_DFF_PN0_",
    "u_ahb.target[8]$_DFF_PN0_",
    "u_ahb.target[9]$_DFF_PN0_",
    "u_ahb.u_target_gate.u_cell",
    "u_search.u_ctrl.target[0]$_DFF_PN0_",
    "u_search.u_ctrl.target[10]$_DFF_PN0_",
    "u_search.u_ctrl.target[11]$_DFF_PN0_",
    "u_search.u_ctrl.target[1]$_DFF_PN0_",
    "u_search.u_ctrl.target[2]$_DFF_PN0_",
    "u_search.u_ctrl.target[3]$_DFF_PN0_",
    "u_search.u_ctrl.target[4]$_DFF_PN0_",
    "u_search.u_ctrl.target[5]$_DFF_PN0_",
    "u_search.u_ctrl.target[6]$_DFF_PN0_",
    "u_search.u_ctrl.target[7]$_DFF_PN0_",
    "u_search.u_ctrl.target[8]$_DFF_PN0_",
    "u_search.u_ctrl.target[9]$_DFF_PN0_",
    "u_search.u_ctrl.target_reached$_DFF_PN0_",
    "eco_fanout_112996",
    "eco_fanout_212997",
    "eco_fanout_312998",
    "eco_fanout_412999",
]
reason = "59 cells of the old logic removed by the change; 25 new registers and the new clock gate; 4 leaf buffers for the new registers"
