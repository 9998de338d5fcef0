tb/link_source.sv
tb/result_check.sv
tb/ring_master.sv
tb/bipred_eval_tb.sv
