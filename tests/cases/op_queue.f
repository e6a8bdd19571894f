--timescale 1ns/1ps
rtl/uoc_op_queue.sv
tests/cases/op_queue_tb.sv
