// ============================================================================
// outer_ram.sv    Outer hit memory, five 128x64 macros
// ============================================================================

module outer_ram
  import roi_pkg::*;
(
    input  logic                         write_clk,
    input  logic                         read_clk,
    input  logic                         rst_n,
    input  logic                         test_mode,

    input  logic                         write_enable,
    input  logic [6:0]                   write_address,
    input  logic [64*OUTER_MACROS-1:0]   write_data,
    input  logic [64*OUTER_MACROS-1:0]   write_mask,

    input  logic                         read_enable,
    input  logic [OUTER_MACROS-1:0]      read_macros,
    input  logic [6:0]                   read_address,
    output logic [64*OUTER_MACROS-1:0]   read_data
);

    // The read register of each macro is clocked by the engine clock, so it
    // holds its row for as long as the engine is stalled. Each clock pin has
    // a gate of its own beside the macro, since the pins draw their power on
    // every edge. A write clocks a macro only where the write mask has bits
    // in it, and a read only where the row's count reaches a slot in it
    // (read_macros, from the load sequencer). The macro keeps its enables,
    // which follow its gates.
    for (genvar column = 0; column < OUTER_MACROS; column++) begin : g_macro
        logic macro_write_enable;
        logic macro_write_clk;
        logic macro_read_clk;

        assign macro_write_enable = write_enable & (|write_mask[64*column +: 64]);

        clock_gate write_gate (
            .clk         (write_clk),
            .enable      (macro_write_enable),
            .test_enable (test_mode),
            .gated_clk   (macro_write_clk)
        );

        clock_gate read_gate (
            .clk         (read_clk),
            .enable      (read_macros[column]),
            .test_enable (test_mode),
            .gated_clk   (macro_read_clk)
        );

        fakeregfile_128x64 macro (
            .rclk      (macro_read_clk),
            .wclk      (macro_write_clk),
            .ren_in    (read_macros[column]),
            .wen_in    (macro_write_enable),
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

    // a macro is read only in a row read
    property macros_in_read;
        @(posedge read_clk) disable iff (!rst_n)
            (read_macros != '0) |-> read_enable;
    endproperty

    assert property (macros_in_read);

endmodule
