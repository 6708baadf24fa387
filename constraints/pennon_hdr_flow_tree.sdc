# Flow exceptions once the clock tree is built

# scan_en and test_mode are held by case analysis in every sign-off mode, and stay free here
# only so that hold repair sees the shift paths. Their setup against the clock gates and the
# outputs is never timed at speed, so it is left out.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# A raw reset reaches an output only through the test bypass, where shift mode bounds it at
# 20 ns. The functional bound of one pix_clk period would be met at no output budget.
set_false_path -setup -from [get_ports {pix_rst_n cfg_rst_n}] -to [all_outputs]
