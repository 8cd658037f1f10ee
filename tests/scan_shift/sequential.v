// -----------------------------------------------------------------------------
// sequential.v : ASAP7 flop and clock gate models for shift simulation
// -----------------------------------------------------------------------------

// A flop's output moves one time unit after its edge, so a flop behind a
// clock gate still samples its neighbour's old value at the same edge
module scan_shift_flop (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= #1 ~(SE ? SI : D);
endmodule

module scan_shift_gate (output GCLK, input ENA, input SE, input CLK);
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable <= ENA | SE;
    assign GCLK = CLK & enable;
endmodule

// Scan flops
module SDFHx1_ASAP7_75t_L (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx2_ASAP7_75t_L (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx3_ASAP7_75t_L (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx4_ASAP7_75t_L (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx1_ASAP7_75t_R (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx2_ASAP7_75t_R (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx3_ASAP7_75t_R (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx4_ASAP7_75t_R (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx1_ASAP7_75t_SL (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx2_ASAP7_75t_SL (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx3_ASAP7_75t_SL (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule
module SDFHx4_ASAP7_75t_SL (output QN, input D, SE, SI, CLK); scan_shift_flop model (QN, D, SE, SI, CLK); endmodule

// Plain flops
module DFFHQNx1_ASAP7_75t_L (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule
module DFFHQNx2_ASAP7_75t_L (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule
module DFFHQNx3_ASAP7_75t_L (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule
module DFFHQNx1_ASAP7_75t_R (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule
module DFFHQNx2_ASAP7_75t_R (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule
module DFFHQNx3_ASAP7_75t_R (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule
module DFFHQNx1_ASAP7_75t_SL (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule
module DFFHQNx2_ASAP7_75t_SL (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule
module DFFHQNx3_ASAP7_75t_SL (output QN, input D, CLK); scan_shift_flop model (QN, D, 1'b0, 1'b0, CLK); endmodule

// Clock gates
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
module ICGx3_ASAP7_75t_L (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
module ICGx1_ASAP7_75t_SL (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
module ICGx2_ASAP7_75t_SL (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
module ICGx3_ASAP7_75t_SL (output GCLK, input ENA, SE, CLK); scan_shift_gate model (GCLK, ENA, SE, CLK); endmodule
