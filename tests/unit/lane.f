tests/unit/lane_tb.sv
rtl/siso_branch.v
rtl/siso_engine.v
rtl/siso_max_select.v
