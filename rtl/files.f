rtl/vfi_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/sram_pf.sv
rtl/sram_wb.sv
rtl/me_input.sv
rtl/projector.sv
rtl/pf_rmw.sv
rtl/pf_window.sv
rtl/vote_window.sv
rtl/vote_array.sv
rtl/wb_port.sv
rtl/output_stage.sv
rtl/apb_regs.sv
rtl/jtag_tap.sv
rtl/mbist.sv
rtl/myrtle_vfi.sv
