tb/models/ha_macro_hooks_pkg.sv
tb/ha_tb_pkg.sv
tb/ha_tb_model.sv
tb/ha_tb_ahb_master.sv
tb/ha_tb.sv
