// Physical-only cells of the kit, which have no function
module TAPCELL_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule
