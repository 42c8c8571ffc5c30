# ============================================================================
# bwca_flow.sdc : implementation constraints of the top level
# ============================================================================

source flow/sdc/bwca_func.sdc

# The flow times scan_en and test_mode as ordinary inputs, so that the shift
# paths get hold repair with the functional ones. Sign-off fixes them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Shift times the stream inputs from the start of the period (-min 0),
# while function gives them 800 ps (900 ps for m_axis_tready). The flow's
# one SDC takes the tighter of the two, so that its hold repair sees the
# shift budget too: on the rebuilt top, sign-off read shift-mode hold of
# -27.7 ps at 1,153 ingest FIFO registers that the functional budget passed.
set_input_delay {*}$stream_edge -min 0 \
  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast m_axis_tready}]

# Both ports are static within a mode, so the flow repairs no setup from
# them. After the tree their functional budgets count from the registers'
# mean arrival, several hundred picoseconds into the period, and the crossing
# bound then asks an impossible path of test_mode into s_axis_tready. Sign-off
# holds them by case analysis in both modes (0 in function, 1 in shift), so
# it times neither.
set_false_path -setup -from $test_inputs
