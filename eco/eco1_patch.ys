# Gate-level patch of ECO 1: eco/eco1_patch.sv mapped to the kit's cells as the flow maps the design
read_liberty -lib build/eco1/liberty.lib
read_verilog -sv eco/eco1_patch.sv
hierarchy -top eco1_patch
synth -top eco1_patch -flatten
opt_clean -purge
dfflibmap -liberty build/eco1/liberty.lib -dont_use sg13g2_dfrbp_2
abc -liberty build/eco1/liberty.lib -D 8695 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert
stat -liberty build/eco1/liberty.lib
write_verilog -noattr build/eco1/eco1_patch.v
