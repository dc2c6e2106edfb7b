# repair_design leaves alone the nets that case analysis holds constant, so the nets of scan_mode,
# which fans out to every clock gate and reset mux, are repaired with it free
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
