+define+WRONG_DEPTH
../../../tb/models/sg13g2_slgcp_1.v
past_lanes.sv
past_lanes_tb.sv
