+incdir+tb
tb/ixc_tb_pkg.sv
tb/ixc_tb_lanes.sv
tb/ixc_tb_axi_slave.sv
tb/ixc_tb_ahb_master.sv
tb/homam_ixc_tb.sv
