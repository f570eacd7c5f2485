// Energy update, reciprocal and normalized pivot of the lattice engine
//
// A job enters with its pivot b, takes its old energy one cycle later and
// returns the new energy after four cycles. The reciprocal r and exponent p
// of the new energy follow from a 64-entry seed table and one Newton step,
// and the gain g = conj(b) * r / 2^16 with its shift p - 13 leaves after 13
// cycles. Three multipliers are each used twice per job, so jobs must not
// follow each other at a distance of one or three cycles. Every multiplier
// takes its operands straight from registers, which are loaded a cycle ahead.
module rake_scalar_unit (
  input  logic        clk,
  input  logic        issue,
  input  logic [31:0] pivot,
  input  logic [31:0] energy_in,
  input  logic [3:0]  forget,
  output logic [31:0] energy_out,
  input  logic [31:0] pivot_again,
  output logic [15:0] recip,
  output logic [4:0]  exponent,
  output logic [31:0] gain,
  output logic [4:0]  gain_shift
);

  localparam logic [33:0] EnergyMin = 34'd8192;
  localparam logic [33:0] EnergyMax = 34'h0_ffff_ffff;

  // Seed table, T[i] = round(65536 / (1 + (i + 0.5) / 64))
  // The table is evaluated at elaboration; called on a signal, the division
  // would become a 32-bit divider on the normalization path.
  function automatic logic [63:0][15:0] seed_table();
    int unsigned twice;
    for (int i = 0; i < 64; i++) begin
      twice = 32'd16777216 / (32'd129 + 32'd2 * 32'(i));
      seed_table[i] = 16'((twice + 32'd1) >> 1);
    end
  endfunction

  localparam logic [63:0][15:0] SeedTable = seed_table();

  // The gain product already holds the rounding constant 2^15
  function automatic logic [15:0] gain_part(input logic [33:0] product);
    logic signed [17:0] rounded;
    rounded = product[33:16];
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Sign extension of Booth rows as one constant, -sum of 2^(width + 2j)
  function automatic logic [35:0] sign_constant(input int width, input int digits);
    logic [35:0] sum;
    sum = 36'd0;
    for (int j = 0; j < digits; j++) begin
      sum = sum + (36'd1 << (width + 2 * j));
    end
    return -sum;
  endfunction

  logic [11:0]        stage;
  logic signed [15:0] square_in;
  logic [15:0]        square_im;
  logic [31:0]        square;
  logic [31:0]        square_re;
  logic [31:0]        energy_1;
  logic [3:0]         forget_1;
  logic [31:0]        forgotten;
  logic [31:0]        energy_kept_2;
  logic [31:0]        carry_save_sum;
  logic [35:0]        carry_save_majority;
  logic [32:0]        carry_save_carry;
  logic [33:0]        energy_sum;
  logic [31:0]        energy_3;
  logic [4:0]         leading_sum;
  logic [4:0]         leading_3;
  logic [31:0]        normalized;
  logic [4:0]         exponent_4;
  logic [14:0]        seed_4;
  logic [16:0]        newton_a;
  logic [16:0]        newton_b;
  logic [33:0]        newton;
  logic [17:0]        step_6;
  logic [14:0]        seed_6;
  logic [4:0]         exponent_6;
  logic [15:0]        recip_9;
  logic [4:0]         exponent_9;
  logic [15:0]        gain_im;
  logic [15:0]        recip_10;
  logic [4:0]         exponent_11;
  logic signed [16:0] gain_in;
  logic [33:0]        gain_product;
  logic [15:0]        gain_re_12;
  logic [4:0]         exponent_13;

  localparam int Adders = 5;
  localparam int AddBits = 36;
  localparam int AddLevels = 6;
  localparam int AddWidth [Adders] = '{32, 34, 32, 34, 34};

  logic [Adders-1:0][AddBits-1:0] add_x;
  logic [Adders-1:0][AddBits-1:0] add_y;
  logic [Adders-1:0]              add_carry;
  logic [Adders-1:0][AddBits-1:0] add_sum;

  function automatic logic [35:0] majority(input logic [35:0] first, input logic [35:0] second,
                                          input logic [35:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  // Sklansky carries, one kept wire per level, because the area mapping
  // would otherwise turn the energy adders into ripple chains
  for (genvar n = 0; n < Adders; n++) begin : g_add
    wire [AddLevels:0][AddBits-1:0] generates;
    wire [AddLevels:0][AddBits-1:0] propagates;

    for (genvar i = 0; i < AddBits; i++) begin : g_bit
      if (i < AddWidth[n]) begin : g_used
        assign propagates[0][i] = add_x[n][i] ^ add_y[n][i];
        if (i == 0) begin : g_first
          assign generates[0][i] = (add_x[n][i] & add_y[n][i]) | (propagates[0][i] & add_carry[n]);
        end else begin : g_other
          assign generates[0][i] = add_x[n][i] & add_y[n][i];
        end

        for (genvar k = 0; k < AddLevels; k++) begin : g_level
          if (((i >> k) & 1) == 1) begin : g_merge
            localparam int Low = ((i >> k) << k) - 1;
            (* keep *) wire merged_generate;
            (* keep *) wire merged_propagate;
            assign merged_generate = generates[k][i] | (propagates[k][i] & generates[k][Low]);
            assign merged_propagate = propagates[k][i] & propagates[k][Low];
            assign generates[k + 1][i] = merged_generate;
            assign propagates[k + 1][i] = merged_propagate;
          end else begin : g_pass
            assign generates[k + 1][i] = generates[k][i];
            assign propagates[k + 1][i] = propagates[k][i];
          end
        end

        if (i == 0) begin : g_sum_first
          assign add_sum[n][i] = propagates[0][i] ^ add_carry[n];
        end else begin : g_sum_other
          assign add_sum[n][i] = propagates[0][i] ^ generates[AddLevels][i - 1];
        end
      end else begin : g_unused
        assign add_sum[n][i] = 1'b0;
      end
    end
  end

  // Multipliers: square, Newton step and gain
  // Radix-4 Booth rows carry their sign as an inverted top bit, and the
  // negation of row j enters row j + 1 below its lowest bit. The gain adds
  // its rounding constant as part of the last row.
  localparam int Products = 3;
  localparam int MulWidth [Products] = '{16, 18, 17};
  localparam int MulDigits [Products] = '{8, 9, 9};
  localparam logic [35:0] MulExtra [Products] = '{36'd0, 36'd0, 36'd32768};

  logic [Products-1:0][17:0] mul_x;
  logic [Products-1:0][17:0] mul_y;
  logic [Products-1:0][35:0] mul_product;

  for (genvar n = 0; n < Products; n++) begin : g_product
    localparam int Width = MulWidth[n];
    localparam int Digits = MulDigits[n];

    logic [9:0][35:0] rows;
    wire [6:0][35:0] level_1;
    wire [4:0][35:0] level_2;
    wire [3:0][35:0] level_3;
    wire [2:0][35:0] level_4;
    wire [1:0][35:0] level_5;
    logic [Digits-1:0] negative;

    for (genvar j = 0; j < 9; j++) begin : g_row
      if (j < Digits) begin : g_digit
        logic             high;
        logic             middle;
        logic             low;
        logic             one;
        logic             two;
        logic [Width:0]   magnitude;
        logic [Width:0]   digit;

        assign high = mul_y[n][2 * j + 1];
        assign middle = mul_y[n][2 * j];
        if (j == 0) begin : g_first
          assign low = 1'b0;
        end else begin : g_other
          assign low = mul_y[n][2 * j - 1];
        end
        assign one = middle ^ low;
        assign two = (high & !middle & !low) | (!high & middle & low);
        assign negative[j] = high & !(middle & low);
        assign magnitude = ({(Width + 1){one}} & {mul_x[n][Width - 1], mul_x[n][Width - 1:0]})
                         | ({(Width + 1){two}} & {mul_x[n][Width - 1:0], 1'b0});
        assign digit = magnitude ^ {(Width + 1){negative[j]}};

        if (j == 0) begin : g_row_first
          assign rows[j] = 36'({!digit[Width], digit[Width - 1:0]});
        end else begin : g_row_other
          assign rows[j] = 36'({!digit[Width], digit[Width - 1:0]}) << (2 * j)
                         | 36'(negative[j - 1]) << (2 * j - 2);
        end
      end else begin : g_none
        assign rows[j] = 36'd0;
      end
    end

    assign rows[9] = sign_constant(Width, Digits) | MulExtra[n]
                   | 36'(negative[Digits - 1]) << (2 * Digits - 2);

    // Carry-save tree, ten rows to two
    for (genvar g = 0; g < 3; g++) begin : g_level_1
      assign level_1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      assign level_1[2 * g + 1] = majority(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]) << 1;
    end
    assign level_1[6] = rows[9];

    for (genvar g = 0; g < 2; g++) begin : g_level_2
      assign level_2[2 * g] = level_1[3 * g] ^ level_1[3 * g + 1] ^ level_1[3 * g + 2];
      assign level_2[2 * g + 1] = majority(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]) << 1;
    end
    assign level_2[4] = level_1[6];

    assign level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    assign level_3[1] = majority(level_2[0], level_2[1], level_2[2]) << 1;
    assign level_3[2] = level_2[3];
    assign level_3[3] = level_2[4];

    assign level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    assign level_4[1] = majority(level_3[0], level_3[1], level_3[2]) << 1;
    assign level_4[2] = level_3[3];

    assign level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    assign level_5[1] = majority(level_4[0], level_4[1], level_4[2]) << 1;

    assign add_x[2 + n] = level_5[0];
    assign add_y[2 + n] = level_5[1];
    assign add_carry[2 + n] = 1'b0;
    assign mul_product[n] = add_sum[2 + n];
  end

  assign mul_x = {18'($signed(gain_in)), 1'b0, newton_a, 18'($signed(square_in))};
  assign mul_y = {2'b00, recip_10, 1'b0, newton_b, 18'($signed(square_in))};

  // Job position along the pipeline
  always_ff @(posedge clk) begin
    stage <= {stage[10:0], issue};
  end

  // Squares of the pivot, real part first
  always_ff @(posedge clk) begin
    if (issue) begin
      square_in <= pivot[31:16];
      square_im <= pivot[15:0];
    end else if (stage[0]) begin
      square_in <= square_im;
    end
  end

  always_ff @(posedge clk) begin
    square <= mul_product[0][31:0];
  end

  // Old energy less its forgotten part
  always_ff @(posedge clk) begin
    energy_1 <= energy_in;
    forget_1 <= forget;
  end

  assign add_x[0] = 36'(energy_1);
  assign forgotten = energy_1 >> forget_1;
  assign add_y[0] = {4'b0000, ~forgotten};
  assign add_carry[0] = 1'b1;

  always_ff @(posedge clk) begin
    square_re <= square;
    energy_kept_2 <= add_sum[0][31:0];
  end

  // Energy with forgetting, clamped
  assign carry_save_sum = energy_kept_2 ^ square_re ^ square;
  assign carry_save_majority = majority(36'(energy_kept_2), 36'(square_re), 36'(square));
  assign carry_save_carry = {carry_save_majority[31:0], 1'b0};
  assign add_x[1] = 36'(carry_save_sum);
  assign add_y[1] = 36'(carry_save_carry);
  assign add_carry[1] = 1'b0;
  assign energy_sum = add_sum[1][33:0];

  // Leading one of the unclamped sum, found beside the clamp
  always_comb begin
    leading_sum = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (energy_sum[i]) begin
        leading_sum = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (energy_sum < EnergyMin) begin
      energy_3 <= 32'(EnergyMin);
      leading_3 <= 5'd13;
    end else if (energy_sum > EnergyMax) begin
      energy_3 <= 32'(EnergyMax);
      leading_3 <= 5'd31;
    end else begin
      energy_3 <= energy_sum[31:0];
      leading_3 <= leading_sum;
    end
  end

  assign energy_out = energy_3;

  // Normalization and seed
  assign normalized = energy_3 << (5'd31 - leading_3);

  // Newton step, M * r0 first, then r0 * (2^17 - t)
  always_ff @(posedge clk) begin
    if (stage[3]) begin
      exponent_4 <= leading_3;
      seed_4 <= SeedTable[normalized[30:25]][14:0];
      newton_a <= {1'b0, normalized[31:16]};
      newton_b <= {1'b0, SeedTable[normalized[30:25]]};
    end else if (stage[6]) begin
      newton_a <= {2'b01, seed_6};
      newton_b <= step_6[16:0];
    end
  end

  always_ff @(posedge clk) begin
    newton <= mul_product[1][33:0];
  end

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      step_6 <= 18'd131072 - 18'(newton >> 15);
      seed_6 <= seed_4;
      exponent_6 <= exponent_4;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      exponent_9 <= exponent_6;
    end
  end

  always_ff @(posedge clk) begin
    recip_9 <= (newton[33:16] > 18'd65535) ? 16'hffff : newton[31:16];
  end

  assign recip = recip_9;
  assign exponent = exponent_9;

  // Gain conj(b) * r, real part first
  always_ff @(posedge clk) begin
    if (stage[9]) begin
      gain_in <= 17'($signed(pivot_again[31:16]));
      gain_im <= pivot_again[15:0];
      recip_10 <= recip_9;
      exponent_11 <= exponent_9;
    end else if (stage[10]) begin
      gain_in <= -17'($signed(gain_im));
    end
  end

  always_ff @(posedge clk) begin
    gain_product <= mul_product[2][33:0];
  end

  always_ff @(posedge clk) begin
    gain_re_12 <= gain_part(gain_product);
    exponent_13 <= exponent_11;
  end

  assign gain = {gain_re_12, gain_part(gain_product)};
  assign gain_shift = exponent_13 - 5'd13;

endmodule
