--timescale 1ns/1ps
rtl/uoc_axi_regs.sv
tests/cases/axi_regs_tb.sv
