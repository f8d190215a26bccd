// ============================================================================
// inner_ram.sv    Inner hit memory, six 32x46 lane macros
// ============================================================================

module inner_ram
  import roi_pkg::*;
(
    input  logic                        write_clk,
    input  logic                        read_clk,
    input  logic                        rst_n,
    input  logic                        test_mode,

    input  logic [INNER_LANES-1:0]      write_enable,
    input  logic [INNER_LANES*5-1:0]    write_address,
    input  logic [INNER_LANES*46-1:0]   write_data,

    input  logic [INNER_LANES-1:0]      read_enable,
    input  logic [4:0]                  read_address,
    output logic [INNER_LANES*46-1:0]   read_data
);

    // Each lane has its own write address, so the hits of one beat go into
    // two rows at once when they straddle a row boundary. The macro's clock
    // pins draw their power on every edge, accessed or not, so each pin has a
    // gate of its own beside the macro, with the enable of its port. A hit
    // word is read from one lane only, so each lane has a read enable of its
    // own, and the other five macros keep their clocks still. The macro keeps
    // its own enables.
    for (genvar lane = 0; lane < INNER_LANES; lane++) begin : g_lane
        logic lane_write_clk;
        logic lane_read_clk;

        clock_gate write_gate (
            .clk         (write_clk),
            .enable      (write_enable[lane]),
            .test_enable (test_mode),
            .gated_clk   (lane_write_clk)
        );

        clock_gate read_gate (
            .clk         (read_clk),
            .enable      (read_enable[lane]),
            .test_enable (test_mode),
            .gated_clk   (lane_read_clk)
        );

        fakeregfile_32x46 macro (
            .rclk      (lane_read_clk),
            .wclk      (lane_write_clk),
            .ren_in    (read_enable[lane]),
            .wen_in    (write_enable[lane]),
            .raddr_in  (read_address),
            .waddr_in  (write_address[5*lane +: 5]),
            .wdata_in  (write_data[46*lane +: 46]),
            .wmask_in  ({46{1'b1}}),
            .rdata_out (read_data[46*lane +: 46])
        );

        property write_read_apart;
            @(posedge write_clk) disable iff (!rst_n)
                !(write_enable[lane] && read_enable[lane] && write_address[5*lane +: 5] == read_address);
        endproperty

        assert property (write_read_apart);
    end

    // a hit word reads at most one lane
    property one_lane_read;
        @(posedge read_clk) disable iff (!rst_n)
            $onehot0(read_enable);
    endproperty

    assert property (one_lane_read);

endmodule
