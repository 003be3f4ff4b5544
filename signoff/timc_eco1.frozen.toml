# Written by scripts/eco_frozen.py from the netlist patch (build/eco/patch.json); do not edit.
# The ECO keeps the routed 1.0 top's outline, pins and their order, the
# place of every start cell and the clock trees. The new registers join
# the clock trees as sinks, and the patch removes the start gates that fed
# only the old cones of the changed registers, enables and outputs.
[frozen]
start  = "build/timc/final.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "release 1.1 functional ECO: new registers on the frozen clock trees, and start gates left without a load by the netlist patch"
except = [
  "u_capture.swap_clear_seen$_SDFF_PP0_",  # new register, a sink added to the tree of u_clocks.u_half_gate.u_cell/GCLK
  "u_distributor.mute_count*$_DFFE_PP_",  # new register, a sink added to the tree of u_clocks.u_dac_gate.u_cell/GCLK
  "u_engine.commit_held$_SDFF_PP0_",  # new register, a sink added to the tree of u_clocks.u_qtr_gate.u_cell/GCLK
  "u_engine.load_held$_SDFF_PP0_",  # new register, a sink added to the tree of u_clocks.u_qtr_gate.u_cell/GCLK
  "u_engine.swap_clear_toggle$_SDFF_PP0_",  # new register, a sink added to the tree of u_clocks.u_qtr_gate.u_cell/GCLK
  "u_engine.swap_ready$_SDFF_PP0_",  # new register, a sink added to the tree of u_clocks.u_qtr_gate.u_cell/GCLK
  "u_engine.swap_taken$_DFF_P_",  # new register, a sink added to the tree of u_clocks.u_dac_gate.u_cell/GCLK
  "u_engine.swap_wait$_SDFF_PP0_",  # new register, a sink added to the tree of u_clocks.u_qtr_gate.u_cell/GCLK
  "u_regs.swap_in_mute$_SDFFE_PP0P_",  # new register, a sink added to the tree of u_regs.u_register_gate.u_cell/GCLK
  "_26370_",  # removed: its loads were only _27121_/A1, rebuffer15991/A, which the patch feeds anew
  "_26373_",  # removed: its loads were only rebuffer15991/A, which the patch feeds anew
  "_26374_",  # removed: its loads were only rebuffer15991/A, which the patch feeds anew
  "_26375_",  # removed: its loads were only rebuffer15991/A, which the patch feeds anew
  "_26655_",  # removed: its loads were only u_regs.response_status[2]/D, which the patch feeds anew
  "_26656_",  # removed: its loads were only u_regs.response_status[2]/D, which the patch feeds anew
  "_26693_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26694_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26695_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26698_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26701_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26703_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26891_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26907_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26908_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26910_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26911_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26912_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26913_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26914_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26915_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26916_",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "_26981_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27027_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27029_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27035_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27043_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27046_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27047_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27051_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27054_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27057_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27061_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27062_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27063_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27064_",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "_27098_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27111_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27112_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27113_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27114_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27115_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27116_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27117_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27120_",  # removed: its loads were only _27121_/A1, which the patch feeds anew
  "_27155_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27157_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27161_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27164_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27165_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27166_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27167_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27170_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27172_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27173_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27174_",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "_27209_",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "_27219_",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "_27220_",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "_27221_",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "_27222_",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "_27223_",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "_27224_",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "_27225_",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "_37160_",  # removed: its loads were only _37162_/A1, _37163_/A1, _37164_/A1 and 14 more, which the patch feeds anew
  "_37161_",  # removed: its loads were only _37162_/B2, _37163_/B2, _37164_/B2 and 13 more, which the patch feeds anew
  "_42926_",  # removed: its loads were only u_engine.pending_load/D, which the patch feeds anew
  "_42932_",  # removed: its loads were only _42934_/A, u_engine.pending_swap/D, which the patch feeds anew
  "_42933_",  # removed: its loads were only _42934_/A, which the patch feeds anew
  "_42940_",  # removed: its loads were only u_engine.pending_swap/D, which the patch feeds anew
  "_42941_",  # removed: its loads were only u_engine.pending_swap/D, which the patch feeds anew
  "_42965_",  # removed: its loads were only hold20510/A, which the patch feeds anew
  "_43078_",  # removed: its loads were only u_regs.capture_toggle/D, which the patch feeds anew
  "_43079_",  # removed: its loads were only u_regs.capture_toggle/D, which the patch feeds anew
  "_43081_",  # removed: its loads were only u_regs.capture_toggle/D, which the patch feeds anew
  "_43132_",  # removed: its loads were only u_engine.swap_flag/D, which the patch feeds anew
  "_43133_",  # removed: its loads were only u_engine.swap_flag/D, which the patch feeds anew
  "hold17048",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "hold17049",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "hold17054",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "hold17055",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "hold17056",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "hold17057",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "rebuffer1591",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "rebuffer8190",  # removed: its loads were only _37162_/A1, _37163_/A1, _37164_/A1 and 14 more, which the patch feeds anew
  "rebuffer8191",  # removed: its loads were only _37162_/A1, _37163_/A1, _37164_/A1 and 6 more, which the patch feeds anew
  "rebuffer8304",  # removed: its loads were only _37162_/B2, _37163_/B2, _37164_/B2 and 8 more, which the patch feeds anew
  "rebuffer13308",  # removed: its loads were only u_engine.pending_swap/D, u_engine.swap_flag/D, which the patch feeds anew
  "rebuffer14130",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "rebuffer14159",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "rebuffer14160",  # removed: its loads were only u_regs.response_data[3]/D, which the patch feeds anew
  "rebuffer14182",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "load_slew19323",  # removed: its loads were only u_regs.response_data[1]/D, which the patch feeds anew
  "load_slew19325",  # removed: its loads were only _26978_/B, which the patch feeds anew
  "load_slew19326",  # removed: its loads were only u_regs.response_data[4]/D, which the patch feeds anew
  "load_slew19427",  # removed: its loads were only _26978_/B, which the patch feeds anew
]
