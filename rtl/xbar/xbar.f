rtl/xbar/xbar_pkg.sv
rtl/xbar/xbar_route.sv
rtl/xbar/xbar_input.sv
rtl/xbar/xbar_output.sv
rtl/xbar/xbar_regs.sv
rtl/xbar/xbar_schedule.sv
rtl/xbar/xbar_table.sv
rtl/xbar/xbar.sv
