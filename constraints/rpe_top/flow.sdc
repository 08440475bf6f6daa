# ============================================================================
# flow.sdc
# Top constraints for the implementation flow
# ============================================================================

set clk_period 941

# The flow reads a copy of this file from its results folder, so the pieces
# are taken from the checkout, where every flow step runs, when they are
# not beside it. ORFS unsets SDC_FILE after synthesis.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/clocks.sdc]} {
  set constraints [file normalize constraints/rpe_top]
}
source $constraints/clocks.sdc

# scan_en is left free, so that the flow times the shift paths and the clock
# gates' test enables at the functional period and repairs their hold too.
# Sign-off's modes hold it.
#
# scan_mode is static through a test and only releases the clamps. Left free,
# it makes scan_mode -> clamp enable -> clamp cell -> scan_out a port-to-port
# path with a fifth of the functional period, although it carries data only
# in shift at 10 ns. It is held at its functional value here, as in func.
set_case_analysis 0 [get_ports scan_mode]
source $constraints/drive.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# scan_en stays free for hold repair, but its setup at the functional period
# is no requirement: it carries a value only in shift, timed at 10 ns, and
# func and mbist hold it at 0. Its setup is therefore not timed in the flow,
# so that repair builds no die-wide tree of fast buffers for it.
set_false_path -setup -from [get_ports scan_en]

# scan_in and scan_out carry data only in shift, at 10 ns, and none at the
# functional period (interface datasheet, section 11.3), so their setup is
# not timed in the flow. Their hold is still repaired. Timed at 941 ps, the
# wire from scan_in[21] on the south edge to its chain's first flip-flop,
# 300 um north, was the worst path of run z's placement (-57.7 ps).
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# The flow repairs the scan inputs' hold against an arrival 40 ps earlier
# than the port budget's. With the budget's own 0 ps and the 10 ps hold
# margin, run ae's flow saw them met, and its sign-off read -28.6 ps at FF
# from scan_in[17] to slice 5's scan_in[2], the worst of 101 endpoints, and
# -11.8 ps at SS from scan_in[26] to an egress packer's SI
# (runs/rpe_top_route_8.rst): the slices' flip-flops are clocked 43 to
# 97 ps after the top's mean at FF, and the routed tree moves the mean that
# the budget follows. This is the flow's margin only; sign-off's modes keep
# the budget of ports.sdc.
set_input_delay {*}$outside -min -40 [get_ports scan_in*]

# The slice's timing view gives its input pins no slew limit, so repair
# left 530 um configuration nets to two slices unrepeated (1.25 to 1.34 ns
# at the slice pins after placement, runs/rpe_top_route_5.rst). The design
# takes the cells' 320 ps limit, which sign-off also applies to those pins.
set_max_transition 320 [current_design]
