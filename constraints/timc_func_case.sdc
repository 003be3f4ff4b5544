# =============================================================================
# timc_func_case.sdc  Top test inputs held in functional mode
# =============================================================================

# Functional operation has the test clock and the chains off, so both test
# inputs are held low for sign-off. The flow leaves them free.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Marks the test inputs as held for timc_func.sdc, which is read after this.
set ::timc_test_held 1
