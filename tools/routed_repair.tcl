# hold repair on extracted parasitics, with the layout tool's own command, which routes and extracts
# again after each round and takes back a round that loses
proc ::routed_hold_repair { hold_margin rules iterations } {
  repair_routed_timing -hold_margin $hold_margin -skip_design -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter $iterations]
}
