// Free-running SRAM stand-ins for the proofs

// Read data is left free, as no scheduling decision depends on it.
module fakeram_256x64 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [63:0]  wd_in,
    output logic [63:0]  rd_out
);
    (* anyseq *) logic [63:0] free_data;
    assign rd_out = free_data;
endmodule

module fakeram7_128x64 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [6:0]   addr_in,
    input  logic [63:0]  wd_in,
    output logic [63:0]  rd_out
);
    (* anyseq *) logic [63:0] free_data;
    assign rd_out = free_data;
endmodule
