# Case value against the tie cell
set_case_analysis 1 [get_pins u_const/Y]
