# Case value repeating the tie cell
set_case_analysis 0 [get_pins u_const/Y]
