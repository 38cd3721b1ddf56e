# Clock gate bypassed
set_case_analysis 1 [get_ports byp]
