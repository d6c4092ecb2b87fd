# EXTRACTION FOR THE TIMER
# The router's extraction hands its parasitics to the timer directly, without a list of
# couplings, where OpenROAD would write them out as SPEF and read them back.
proc extract_for_timer {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
