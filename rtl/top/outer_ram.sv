// ============================================================================
// outer_ram.sv    Outer hit memory, five 128x64 macros
// ============================================================================

module outer_ram
  import roi_pkg::*;
(
    input  logic                         write_clk,
    input  logic                         read_clk,
    input  logic                         rst_n,

    input  logic                         write_enable,
    input  logic [6:0]                   write_address,
    input  logic [64*OUTER_MACROS-1:0]   write_data,
    input  logic [64*OUTER_MACROS-1:0]   write_mask,

    input  logic                         read_enable,
    input  logic [6:0]                   read_address,
    output logic [64*OUTER_MACROS-1:0]   read_data
);

    // The read register of each macro is clocked by the engine clock, so it
    // holds its row for as long as the engine is stalled.
    for (genvar column = 0; column < OUTER_MACROS; column++) begin : g_macro
        fakeregfile_128x64 macro (
            .rclk      (read_clk),
            .wclk      (write_clk),
            .ren_in    (read_enable),
            .wen_in    (write_enable),
            .raddr_in  (read_address),
            .waddr_in  (write_address),
            .wdata_in  (write_data[64*column +: 64]),
            .wmask_in  (write_mask[64*column +: 64]),
            .rdata_out (read_data[64*column +: 64])
        );
    end

    // one row never written and read in one cycle
    property write_read_apart;
        @(posedge write_clk) disable iff (!rst_n)
            !(write_enable && read_enable && write_address == read_address);
    endproperty

    assert property (write_read_apart);

endmodule
