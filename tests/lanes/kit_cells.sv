// Kit cells that the RTL instantiates, as plain logic for the proof

module ICGx1_ASAP7_75t_R (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
    logic latched;
    always_latch if (!CLK) latched = ENA || SE;
    assign GCLK = CLK && latched;
endmodule

module INVx1_ASAP7_75t_R (input logic A, output logic Y);
    assign Y = !A;
endmodule

module BUFx2_ASAP7_75t_R (input logic A, output logic Y);
    assign Y = A;
endmodule

module AO21x1_ASAP7_75t_R (input logic A1, A2, B, output logic Y);
    assign Y = (A1 && A2) || B;
endmodule

module AO22x1_ASAP7_75t_R (input logic A1, A2, B1, B2, output logic Y);
    assign Y = (A1 && A2) || (B1 && B2);
endmodule

module AO222x2_ASAP7_75t_R (input logic A1, A2, B1, B2, C1, C2, output logic Y);
    assign Y = (A1 && A2) || (B1 && B2) || (C1 && C2);
endmodule

module AO322x2_ASAP7_75t_R (input logic A1, A2, A3, B1, B2, C1, C2, output logic Y);
    assign Y = (A1 && A2 && A3) || (B1 && B2) || (C1 && C2);
endmodule
