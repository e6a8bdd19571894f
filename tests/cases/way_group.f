--timescale 1ns/1ps
rtl/uoc_sram_64x256.sv
rtl/uoc_way_group.sv
sim/fakeram7_64x256.sv
tests/cases/way_group_tb.sv
