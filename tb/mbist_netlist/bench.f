rtl/export_pkg.sv
tb/models/macro_fault_pkg.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
tb/mbist_netlist/test_pins.sv
tb/export_model.sv
tb/export_unit_tb.sv
