// ============================================================================
// merge_column.sv    Granted tile's ROI under one tile column
// ============================================================================

module merge_column (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       grant,
    input  logic [4*256-1:0] tile_data,

    // word from the west and on to the east
    input  logic             west_valid,
    input  logic [255:0]     west_data,
    output logic             east_valid,
    output logic [255:0]     east_data
);

    logic         column_valid;
    logic [255:0] column_data;
    logic [255:0] granted;

    always_comb begin
        granted = '0;
        for (int row = 0; row < 4; row++) begin
            granted = granted | (tile_data[256*row +: 256] & {256{grant[row]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= |grant;
        end
    end

    always_ff @(posedge clk) begin
        column_data <= granted;
    end

    // At most one column holds a word, so an OR merges them.
    assign east_valid = west_valid | column_valid;
    assign east_data  = west_data | column_data;

endmodule
