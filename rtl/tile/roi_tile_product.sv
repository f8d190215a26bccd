// ============================================================================
// roi_tile_product.sv    Rounded 13x14 signed product in two stages
// ============================================================================

module roi_tile_product
  import roi_pkg::*;
#(
    parameter  int DELTA_BITS    = 13,
    localparam int FRACTION_BITS = 12,
    localparam int ROUNDED_BITS  = DELTA_BITS + COEF_BITS - FRACTION_BITS
) (
    input  logic                             clk,
    input  logic [DELTA_BITS-1:0]            operand,
    input  logic [COEF_BITS-1:0]             coefficient,
    output logic [ROUNDED_BITS-1:0]          rounded
);

    localparam int PRODUCT_BITS = DELTA_BITS + COEF_BITS;
    localparam int DIGITS       = (DELTA_BITS + 1) / 2;

    typedef logic [PRODUCT_BITS-1:0] word_t;

    function automatic word_t carry_of(input word_t a, input word_t b, input word_t c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // ------------------------------------------------------------------------
    // Stage 4: radix-4 Booth rows, carry-save tree, low carry
    // ------------------------------------------------------------------------

    // The operand is recoded, so each row picks one of the coefficient's
    // static multiples.
    localparam int MULTIPLE_BITS = COEF_BITS + 1;

    logic [MULTIPLE_BITS-1:0] single;
    logic [MULTIPLE_BITS-1:0] double;

    assign single = {coefficient[COEF_BITS-1], coefficient};
    assign double = {coefficient, 1'b0};

    word_t rows [DIGITS+1];
    word_t negate_and_round;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic                      upper;
        logic                      middle;
        logic                      below;
        logic                      one;
        logic                      two;
        logic [MULTIPLE_BITS-1:0]  selected;

        if (digit == 0) begin : g_first
            assign below = 1'b0;
        end else begin : g_next
            assign below = operand[2*digit-1];
        end

        if (2 * digit + 1 < DELTA_BITS) begin : g_inside
            assign upper = operand[2*digit+1];
        end else begin : g_sign
            assign upper = operand[DELTA_BITS-1];
        end

        assign middle = operand[2*digit];
        assign one    = middle ^ below;
        assign two    = (upper & ~middle & ~below) | (~upper & middle & below);

        assign selected = ({MULTIPLE_BITS{one & ~upper}} & single)
                        | ({MULTIPLE_BITS{two & ~upper}} & double)
                        | ({MULTIPLE_BITS{one & upper}} & ~single)
                        | ({MULTIPLE_BITS{two & upper}} & ~double);

        assign rows[digit] = {{(PRODUCT_BITS-MULTIPLE_BITS){selected[MULTIPLE_BITS-1]}}, selected} << (2 * digit);

        assign negate_and_round[2*digit]   = upper & (one | two);
        assign negate_and_round[2*digit+1] = 1'b0;
    end

    // Two's-complement ones of the negated rows sit on the even bits, and the
    // rounding half (bit 11) on an odd bit, so they share one row.
    assign negate_and_round[PRODUCT_BITS-1:2*DIGITS] = '0;
    assign rows[DIGITS] = negate_and_round | (word_t'(1) << (FRACTION_BITS - 1));

    // eight rows to two
    word_t sum_1a;
    word_t carry_1a;
    word_t sum_1b;
    word_t carry_1b;
    word_t sum_2a;
    word_t carry_2a;
    word_t sum_2b;
    word_t carry_2b;
    word_t sum_3;
    word_t carry_3;
    word_t sum_4;
    word_t carry_4;

    assign sum_1a   = rows[0] ^ rows[1] ^ rows[2];
    assign carry_1a = carry_of(rows[0], rows[1], rows[2]);
    assign sum_1b   = rows[3] ^ rows[4] ^ rows[5];
    assign carry_1b = carry_of(rows[3], rows[4], rows[5]);

    assign sum_2a   = sum_1a ^ carry_1a ^ sum_1b;
    assign carry_2a = carry_of(sum_1a, carry_1a, sum_1b);
    assign sum_2b   = carry_1b ^ rows[6] ^ rows[7];
    assign carry_2b = carry_of(carry_1b, rows[6], rows[7]);

    assign sum_3    = sum_2a ^ carry_2a ^ sum_2b;
    assign carry_3  = carry_of(sum_2a, carry_2a, sum_2b);

    assign sum_4    = sum_3 ^ carry_3 ^ carry_2b;
    assign carry_4  = carry_of(sum_3, carry_3, carry_2b);

    // Only the carry out of the fraction bits is kept. It is set exactly when
    // one addend exceeds the complement of the other.
    logic [ROUNDED_BITS-1:0]      high_sum;
    logic [ROUNDED_BITS-1:0]      high_carry;
    logic                         low_carry;

    always_ff @(posedge clk) begin
        high_sum   <= sum_4[PRODUCT_BITS-1:FRACTION_BITS];
        high_carry <= carry_4[PRODUCT_BITS-1:FRACTION_BITS];
        low_carry  <= sum_4[FRACTION_BITS-1:0] > ~carry_4[FRACTION_BITS-1:0];
    end

    // ------------------------------------------------------------------------
    // Stage 5: final addition
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        rounded <= high_sum + high_carry + ROUNDED_BITS'(low_carry);
    end

endmodule
