// Inverter factorisation engine
module maizet_inverter_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               front_ready,
  output logic               front_taken,
  input  logic [4:0]         front_sb,
  input  logic               front_sb_valid,
  input  logic [4:0]         front_exponent,
  input  logic [29:0]        front_b11,
  input  logic [29:0]        front_b22,
  input  logic [29:0]        front_b33,
  input  logic signed [19:0] front_c10_re,
  input  logic signed [19:0] front_c10_im,
  input  logic signed [19:0] front_c20_re,
  input  logic signed [19:0] front_c20_im,
  input  logic signed [19:0] front_c30_re,
  input  logic signed [19:0] front_c30_im,
  input  logic signed [31:0] front_b21_re,
  input  logic signed [31:0] front_b21_im,
  input  logic signed [31:0] front_b31_re,
  input  logic signed [31:0] front_b31_im,
  input  logic signed [31:0] front_b32_re,
  input  logic signed [31:0] front_b32_im,
  input  logic [2:0]         front_seed_s,
  input  logic [18:0]        front_seed_u,
  input  logic [16:0]        front_seed_y,
  input  logic [17:0]        front_seed_t1,
  input  logic               result_free,
  output logic               result_valid,
  output logic [79:0]        result_high,
  output logic [39:0]        result_w30,
  output logic [4:1]         result_w30_over,
  output logic [199:0]       result_low,
  output logic [4:0]         result_exponent,
  output logic [4:0]         result_sb,
  output logic               result_sb_valid,
  output logic               read_soon
);

  localparam int LAST_STEP = 31;

  // A context enters its last five steps about when the front end needs a new sub-band to be
  // read, so that the next sub-band is ready as the context finishes.
  localparam int READ_LEAD_STEP = 26;

  typedef struct packed {
    logic [4:0]         sb;
    logic               sb_valid;
    logic [4:0]         exponent;
    logic signed [37:0] dval;
    logic signed [37:0] dacc2;
    logic signed [37:0] dacc3;
    logic signed [19:0] l10_re;
    logic signed [19:0] l10_im;
    logic signed [19:0] l20_re;
    logic signed [19:0] l20_im;
    logic signed [19:0] l30_re;
    logic signed [19:0] l30_im;
    logic signed [37:0] c21_re;
    logic signed [37:0] c21_im;
    logic signed [37:0] c31_re;
    logic signed [37:0] c31_im;
    logic signed [37:0] c32_re;
    logic signed [37:0] c32_im;
    logic [17:0]        yj;
    logic [2:0]         sj;
    logic [18:0]        rs_u;
    logic signed [19:0] w00;
    logic signed [19:0] w11;
    logic signed [19:0] w22;
    logic signed [19:0] w33;
    logic signed [19:0] w10_re;
    logic signed [19:0] w10_im;
    logic signed [19:0] w20_re;
    logic signed [19:0] w20_im;
    logic signed [19:0] w21_re;
    logic signed [19:0] w21_im;
    logic signed [19:0] w31_re;
    logic signed [19:0] w31_im;
    logic signed [19:0] w32_re;
    logic signed [19:0] w32_im;
    logic signed [39:0] va_re;
    logic signed [39:0] va_im;
    logic signed [39:0] vb_re;
    logic signed [39:0] vb_im;
    logic signed [39:0] vc_re;
    logic signed [39:0] vc_im;
    logic signed [39:0] vd_re;
    logic signed [39:0] vd_im;
  } context_t;

  // post-processing of products
  function automatic logic signed [19:0] short_l(input logic signed [39:0] p, input logic [2:0] s);
    logic signed [39:0] shifted;
    shifted = p >>> (5'd19 - 5'(s));
    if (shifted > 40'sd131071) begin
      return 20'sd131071;
    end
    if (shifted < -40'sd131072) begin
      return -20'sd131072;
    end
    return 20'(shifted);
  endfunction

  // Off-diagonal inverse entries are shifted and range-checked in P, then negated and
  // saturated in S1.
  typedef struct packed {
    logic        over;
    logic        under;
    logic [19:0] low;
  } w_part_t;

  function automatic w_part_t prescale_w(input logic signed [39:0] p, input logic [2:0] s);
    logic signed [39:0] shifted;
    w_part_t part;
    shifted = p >>> (5'd17 - 5'(s));
    part.over = shifted > 40'sd524288;
    part.under = shifted < -40'sd524287;
    part.low = shifted[19:0];
    return part;
  endfunction

  // Bit k is set when the negated entry does not fit 16 bits after a shift of k - 1.
  function automatic logic [4:1] negated_over(input logic signed [39:0] p, input logic [2:0] s);
    logic signed [39:0] shifted;
    logic [4:1] flags;
    shifted = p >>> (5'd17 - 5'(s));
    flags[1] = (shifted > 40'sd32768) || (shifted <= -40'sd32768);
    flags[2] = (shifted > 40'sd65536) || (shifted <= -40'sd65536);
    flags[3] = (shifted > 40'sd131072) || (shifted <= -40'sd131072);
    flags[4] = (shifted > 40'sd262144) || (shifted <= -40'sd262144);
    return flags;
  endfunction

  function automatic logic signed [19:0] finish_w(input w_part_t part);
    if (part.over) begin
      return -20'sd524288;
    end
    if (part.under) begin
      return 20'sd524287;
    end
    return -signed'(part.low);
  endfunction

  function automatic logic signed [19:0] diagonal_w(input logic [17:0] y, input logic [2:0] s);
    return signed'({2'b00, y >> (3'd4 - s)});
  endfunction

  function automatic logic signed [19:0] short12(input logic signed [37:0] c);
    logic signed [37:0] shifted;
    shifted = c >>> 12;
    if (shifted > 38'sd524287) begin
      return 20'sd524287;
    end
    if (shifted < -38'sd524288) begin
      return -20'sd524288;
    end
    return 20'(shifted);
  endfunction

  function automatic logic signed [19:0] short14(input logic signed [39:0] v);
    logic signed [39:0] shifted;
    shifted = v >>> 14;
    if (shifted > 40'sd524287) begin
      return 20'sd524287;
    end
    if (shifted < -40'sd524288) begin
      return -20'sd524288;
    end
    return 20'(shifted);
  endfunction

  function automatic logic signed [19:0] newton_t3(input logic signed [39:0] p);
    return 20'(40'sd196608 - (p >>> 19));
  endfunction

  function automatic logic signed [19:0] unsigned20(input logic [18:0] value);
    return signed'({1'b0, value});
  endfunction

  // gate the ring while no context works
  logic active_s1;
  logic active_s2;
  logic active_p;
  logic [4:0] step_s1;
  logic [4:0] step_s2;
  logic [4:0] step_p;
  logic stall;
  logic ring_enable;
  logic gated_clk;

  assign stall = active_p && (step_p == 5'(LAST_STEP)) && !result_free;
  assign ring_enable = !rst_n || ((active_s1 || active_s2 || active_p || front_ready) && !stall);

  maizet_clock_gate u_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // multipliers
  logic signed [19:0] op_a [4];
  logic signed [19:0] op_b [4];
  logic signed [39:0] prod [4];

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    maizet_multiplier #(
      .A_WIDTH (20),
      .B_WIDTH (20)
    ) u_multiplier (
      .clk     (gated_clk),
      .enable  (1'b1),
      .a       (op_a[m]),
      .b       (op_b[m]),
      .product (prod[m])
    );
  end

  // contexts circulate through S1, S2 and P
  context_t ring_s1;
  context_t ring_s2;
  context_t ring_p;
  context_t next;
  logic     next_active;
  logic [4:0] next_step;
  logic signed [19:0] next_a [4];
  logic signed [19:0] next_b [4];

  // seed of the reciprocal square root, aligned with the ring
  logic [2:0]  seed_s;
  logic [18:0] seed_u;
  logic [16:0] seed_y;
  logic [17:0] seed_t1;

  maizet_inverter_seed u_seed (
    .clk     (gated_clk),
    .d       (ring_s2.dval),
    .s       (seed_s),
    .u_short (seed_u),
    .y_seed  (seed_y),
    .t1_seed (seed_t1)
  );

  // step decode
  logic load;
  logic signed [39:0] p0;
  logic signed [39:0] p1;
  logic signed [39:0] p2;
  logic signed [39:0] p3;
  logic [17:0]        y_new;
  logic signed [19:0] y20;
  logic signed [19:0] t_new;
  logic signed [19:0] a_new;
  logic signed [19:0] b_new;

  assign p0 = prod[0];
  assign p1 = prod[1];
  assign p2 = prod[2];
  assign p3 = prod[3];
  assign load = front_ready && !stall && (!active_p || step_p == 5'(LAST_STEP));
  assign y_new = 18'(p0 >>> 17);
  assign y20 = signed'({2'b00, y_new});

  always_comb begin
    next = ring_p;
    next_active = active_p;
    next_step = step_p + 5'd1;
    a_new = '0;
    b_new = '0;
    t_new = '0;
    for (int m = 0; m < 4; m++) begin
      next_a[m] = '0;
      next_b[m] = '0;
    end

    if (active_p) begin
      case (step_p)

        // Newton steps of every square root
        5'd1, 5'd4, 5'd9, 5'd12, 5'd17, 5'd20, 5'd25, 5'd28: begin
          t_new = newton_t3(p0);
          next_a[0] = unsigned20({1'b0, ring_p.yj});
          next_b[0] = t_new;
        end
        5'd2, 5'd10, 5'd18, 5'd26: begin
          next.yj = y_new;
          next_a[0] = y20;
          next_b[0] = y20;
        end
        5'd3, 5'd11, 5'd19, 5'd27: begin
          t_new = 20'(p0 >>> 16);
          next_a[0] = unsigned20(ring_p.rs_u);
          next_b[0] = t_new;
        end

        // seed the next square root
        5'd8, 5'd16, 5'd24: begin
          next.rs_u = seed_u;
          next.yj = 18'(seed_y);
          next.sj = seed_s;
          next_a[0] = unsigned20(seed_u);
          next_b[0] = unsigned20({1'b0, seed_t1});
        end

        default: begin
        end
      endcase

      case (step_p)

        // column 0
        5'd5: begin
          next.yj = y_new;
          next.w00 = diagonal_w(y_new, ring_p.sj);
          next_a[0] = ring_p.l10_re;
          next_b[0] = y20;
          next_a[1] = ring_p.l10_im;
          next_b[1] = y20;
          next_a[2] = ring_p.l20_re;
          next_b[2] = y20;
          next_a[3] = ring_p.l20_im;
          next_b[3] = y20;
        end
        5'd6: begin
          a_new = short_l(p0, ring_p.sj);
          b_new = short_l(p1, ring_p.sj);
          next.l10_re = a_new;
          next.l10_im = b_new;
          next.l20_re = short_l(p2, ring_p.sj);
          next.l20_im = short_l(p3, ring_p.sj);
          next_a[0] = a_new;
          next_b[0] = a_new;
          next_a[1] = b_new;
          next_b[1] = b_new;
          next_a[2] = ring_p.l30_re;
          next_b[2] = signed'({2'b00, ring_p.yj});
          next_a[3] = ring_p.l30_im;
          next_b[3] = signed'({2'b00, ring_p.yj});
        end
        5'd7: begin
          next.l30_re = short_l(p2, ring_p.sj);
          next.l30_im = short_l(p3, ring_p.sj);
          next_a[0] = ring_p.l20_re;
          next_b[0] = ring_p.l20_re;
          next_a[1] = ring_p.l20_im;
          next_b[1] = ring_p.l20_im;
          next_a[2] = ring_p.l20_re;
          next_b[2] = ring_p.l10_re;
          next_a[3] = ring_p.l20_im;
          next_b[3] = ring_p.l10_im;
        end

        // column 0 updates under the second square root
        5'd8: begin
          next_a[1] = ring_p.l20_im;
          next_b[1] = ring_p.l10_re;
          next_a[2] = ring_p.l20_re;
          next_b[2] = ring_p.l10_im;
          next_a[3] = ring_p.l30_re;
          next_b[3] = ring_p.l30_re;
        end
        5'd9: begin
          next_a[1] = ring_p.l30_im;
          next_b[1] = ring_p.l30_im;
          next_a[2] = ring_p.l30_re;
          next_b[2] = ring_p.l10_re;
          next_a[3] = ring_p.l30_im;
          next_b[3] = ring_p.l10_im;
        end
        5'd10: begin
          next_a[1] = ring_p.l30_im;
          next_b[1] = ring_p.l10_re;
          next_a[2] = ring_p.l30_re;
          next_b[2] = ring_p.l10_im;
          next_a[3] = ring_p.l30_re;
          next_b[3] = ring_p.l20_re;
        end
        5'd11: begin
          next_a[1] = ring_p.l30_im;
          next_b[1] = ring_p.l20_im;
          next_a[2] = ring_p.l30_im;
          next_b[2] = ring_p.l20_re;
          next_a[3] = ring_p.l30_re;
          next_b[3] = ring_p.l20_im;
        end
        5'd12: begin
          next_a[1] = ring_p.l10_re;
          next_b[1] = ring_p.w00;
          next_a[2] = ring_p.l10_im;
          next_b[2] = ring_p.w00;
        end

        // column 1
        5'd13: begin
          next.yj = y_new;
          next.w11 = diagonal_w(y_new, ring_p.sj);
          next.va_re = 40'(short14(p1));
          next.va_im = 40'(short14(p2));
          next_a[0] = short12(ring_p.c21_re);
          next_b[0] = y20;
          next_a[1] = short12(ring_p.c21_im);
          next_b[1] = y20;
          next_a[2] = short12(ring_p.c31_re);
          next_b[2] = y20;
          next_a[3] = short12(ring_p.c31_im);
          next_b[3] = y20;
        end
        5'd14: begin
          a_new = short_l(p0, ring_p.sj);
          b_new = short_l(p1, ring_p.sj);
          next.c21_re = 38'(a_new);
          next.c21_im = 38'(b_new);
          next.c31_re = 38'(short_l(p2, ring_p.sj));
          next.c31_im = 38'(short_l(p3, ring_p.sj));
          next_a[0] = a_new;
          next_b[0] = a_new;
          next_a[1] = b_new;
          next_b[1] = b_new;
          next_a[2] = 20'(ring_p.va_re);
          next_b[2] = signed'({2'b00, ring_p.yj});
          next_a[3] = 20'(ring_p.va_im);
          next_b[3] = signed'({2'b00, ring_p.yj});
        end
        5'd15: begin
          next_a[0] = 20'(ring_p.c31_re);
          next_b[0] = 20'(ring_p.c31_re);
          next_a[1] = 20'(ring_p.c31_im);
          next_b[1] = 20'(ring_p.c31_im);
          next_a[2] = 20'(ring_p.c31_re);
          next_b[2] = 20'(ring_p.c21_re);
          next_a[3] = 20'(ring_p.c31_im);
          next_b[3] = 20'(ring_p.c21_im);
        end

        // column 1 updates under the third square root
        5'd16: begin
          next_a[1] = 20'(ring_p.c31_im);
          next_b[1] = 20'(ring_p.c21_re);
          next_a[2] = 20'(ring_p.c31_re);
          next_b[2] = 20'(ring_p.c21_im);
          next_a[3] = 20'(ring_p.c21_re);
          next_b[3] = ring_p.w11;
        end
        5'd17: begin
          next.va_re = 40'(short14(p3));
          next_a[1] = 20'(ring_p.c21_im);
          next_b[1] = ring_p.w11;
          next_a[2] = ring_p.l20_re;
          next_b[2] = ring_p.w00;
          next_a[3] = 20'(ring_p.c21_re);
          next_b[3] = ring_p.w10_re;
        end
        5'd18: begin
          next.va_im = 40'(short14(p1));
          next_a[1] = 20'(ring_p.c21_im);
          next_b[1] = ring_p.w10_im;
          next_a[2] = ring_p.l20_im;
          next_b[2] = ring_p.w00;
          next_a[3] = 20'(ring_p.c21_re);
          next_b[3] = ring_p.w10_im;
        end
        5'd19: begin
          next_a[1] = 20'(ring_p.c21_im);
          next_b[1] = ring_p.w10_re;
          next_a[2] = 20'(ring_p.c31_re);
          next_b[2] = ring_p.w11;
          next_a[3] = 20'(ring_p.c31_im);
          next_b[3] = ring_p.w11;
        end
        5'd20: begin
          next.vc_re = p2;
          next.vc_im = p3;
          next_a[1] = ring_p.l30_re;
          next_b[1] = ring_p.w00;
          next_a[2] = ring_p.l30_im;
          next_b[2] = ring_p.w00;
          next_a[3] = 20'(ring_p.c31_re);
          next_b[3] = ring_p.w10_re;
        end

        // column 2
        5'd21: begin
          next.yj = y_new;
          next.w22 = diagonal_w(y_new, ring_p.sj);
          next.vd_im = p2;
          next_a[0] = short12(ring_p.c32_re);
          next_b[0] = y20;
          next_a[1] = short12(ring_p.c32_im);
          next_b[1] = y20;
          next_a[2] = 20'(ring_p.va_re);
          next_b[2] = y20;
          next_a[3] = 20'(ring_p.va_im);
          next_b[3] = y20;
        end
        5'd22: begin
          a_new = short_l(p0, ring_p.sj);
          b_new = short_l(p1, ring_p.sj);
          next.c32_re = 38'(a_new);
          next.c32_im = 38'(b_new);
          next_a[0] = a_new;
          next_b[0] = a_new;
          next_a[1] = b_new;
          next_b[1] = b_new;
          next_a[2] = short14(ring_p.vb_re);
          next_b[2] = signed'({2'b00, ring_p.yj});
          next_a[3] = short14(ring_p.vb_im);
          next_b[3] = signed'({2'b00, ring_p.yj});
        end
        5'd23: begin
          next_a[0] = 20'(ring_p.c31_im);
          next_b[0] = ring_p.w10_im;
          next_a[1] = 20'(ring_p.c31_re);
          next_b[1] = ring_p.w10_im;
          next_a[2] = 20'(ring_p.c31_im);
          next_b[2] = ring_p.w10_re;
          next_a[3] = 20'(ring_p.c32_re);
          next_b[3] = ring_p.w22;
        end

        // inverse sums under the last square root
        5'd24: begin
          next.va_re = 40'(short14(p3));
          next_a[1] = 20'(ring_p.c32_im);
          next_b[1] = ring_p.w22;
          next_a[2] = 20'(ring_p.c32_re);
          next_b[2] = ring_p.w21_re;
          next_a[3] = 20'(ring_p.c32_im);
          next_b[3] = ring_p.w21_im;
        end
        5'd25: begin
          next.va_im = 40'(short14(p1));
          next_a[1] = 20'(ring_p.c32_re);
          next_b[1] = ring_p.w21_im;
          next_a[2] = 20'(ring_p.c32_im);
          next_b[2] = ring_p.w21_re;
          next_a[3] = 20'(ring_p.c32_re);
          next_b[3] = ring_p.w20_re;
        end
        5'd26: begin
          next_a[1] = 20'(ring_p.c32_im);
          next_b[1] = ring_p.w20_im;
          next_a[2] = 20'(ring_p.c32_re);
          next_b[2] = ring_p.w20_im;
          next_a[3] = 20'(ring_p.c32_im);
          next_b[3] = ring_p.w20_re;
        end

        // column 3
        5'd29: begin
          next.yj = y_new;
          next.w33 = diagonal_w(y_new, ring_p.sj);
          next_a[0] = 20'(ring_p.va_re);
          next_b[0] = y20;
          next_a[1] = 20'(ring_p.va_im);
          next_b[1] = y20;
          next_a[2] = short14(ring_p.vc_re);
          next_b[2] = y20;
          next_a[3] = short14(ring_p.vc_im);
          next_b[3] = y20;
        end
        5'd30: begin
          next_a[0] = short14(ring_p.vd_re);
          next_b[0] = signed'({2'b00, ring_p.yj});
          next_a[1] = short14(ring_p.vd_im);
          next_b[1] = signed'({2'b00, ring_p.yj});
        end
        5'd31: begin
          next_active = 1'b0;
        end

        default: begin
        end
      endcase
    end

    // take a new sub-band from the front end
    if (load) begin
      next.sb = front_sb;
      next.sb_valid = front_sb_valid;
      next.exponent = front_exponent;
      next.dval = 38'(front_b11);
      next.dacc2 = 38'(front_b22);
      next.dacc3 = 38'(front_b33);
      next.l10_re = front_c10_re;
      next.l10_im = front_c10_im;
      next.l20_re = front_c20_re;
      next.l20_im = front_c20_im;
      next.l30_re = front_c30_re;
      next.l30_im = front_c30_im;
      next.c21_re = 38'(front_b21_re);
      next.c21_im = 38'(front_b21_im);
      next.c31_re = 38'(front_b31_re);
      next.c31_im = 38'(front_b31_im);
      next.c32_re = 38'(front_b32_re);
      next.c32_im = 38'(front_b32_im);
      next.rs_u = front_seed_u;
      next.yj = 18'(front_seed_y);
      next.sj = front_seed_s;
      next_active = 1'b1;
      next_step = 5'd1;
      next_a[0] = unsigned20(front_seed_u);
      next_b[0] = unsigned20({1'b0, front_seed_t1});
    end
  end

  assign front_taken = load;

  // Accumulations and inverse entries that only update the context are formed in P and
  // applied in S1, so that no product meets a wide add and a saturation in one cycle. Every
  // field is read again no earlier than the next step, two cycles after S1.
  logic signed [39:0] sum_a;
  logic signed [39:0] sum_b;

  always_comb begin
    sum_a = '0;
    sum_b = '0;
    case (step_p)
      5'd7, 5'd8, 5'd15, 5'd16, 5'd23: sum_a = 40'(p0 + p1);
      5'd9, 5'd11, 5'd17: sum_a = 40'(p2 - p1);
      5'd10, 5'd12, 5'd19, 5'd20, 5'd27: sum_a = 40'(p1);
      5'd21: sum_a = 40'(p1 + p3);
      5'd24: sum_a = 40'(p0);
      5'd26: sum_a = 40'(p1 + p2);
      default: begin
      end
    endcase
    case (step_p)
      5'd8, 5'd10, 5'd16, 5'd18, 5'd19, 5'd27: sum_b = 40'(p2 + p3);
      5'd9, 5'd11, 5'd26: sum_b = 40'(p3);
      5'd12: sum_b = 40'(p3 - p2);
      5'd24: sum_b = 40'(p1 + p2);
      5'd25: sum_b = 40'(p2 - p3);
      default: begin
      end
    endcase
  end

  logic [4:0]         settle_step;
  logic signed [39:0] settle_a;
  logic signed [39:0] settle_b;
  w_part_t            settle_w [4];
  logic [4:1]         w30_over;

  always_ff @(posedge gated_clk) begin
    settle_step <= (active_p && !load) ? step_p : 5'd0;
    settle_a <= sum_a;
    settle_b <= sum_b;
    for (int m = 0; m < 4; m++) begin
      settle_w[m] <= prescale_w(prod[m], ring_p.sj);
    end
    w30_over <= negated_over(prod[0], ring_p.sj) | negated_over(prod[1], ring_p.sj);
  end

  // apply the deferred updates in S1
  context_t settled;

  always_comb begin
    settled = ring_s1;
    case (settle_step)
      5'd7: begin
        settled.dval = ring_s1.dval - settle_a;
      end
      5'd8: begin
        settled.dacc2 = ring_s1.dacc2 - settle_a;
        settled.c21_re = ring_s1.c21_re - settle_b;
      end
      5'd9: begin
        settled.c21_im = ring_s1.c21_im + settle_a;
        settled.dacc3 = ring_s1.dacc3 - settle_b;
      end
      5'd10: begin
        settled.dacc3 = ring_s1.dacc3 - settle_a;
        settled.c31_re = ring_s1.c31_re - settle_b;
      end
      5'd11: begin
        settled.c31_im = ring_s1.c31_im + settle_a;
        settled.c32_re = ring_s1.c32_re - settle_b;
      end
      5'd12: begin
        settled.c32_re = ring_s1.c32_re - settle_a;
        settled.c32_im = ring_s1.c32_im + settle_b;
      end
      5'd15: begin
        settled.dval = ring_s1.dacc2 - settle_a;
        settled.w10_re = finish_w(settle_w[2]);
        settled.w10_im = finish_w(settle_w[3]);
      end
      5'd16: begin
        settled.dacc3 = ring_s1.dacc3 - settle_a;
        settled.c32_re = ring_s1.c32_re - settle_b;
      end
      5'd17: begin
        settled.c32_im = ring_s1.c32_im + settle_a;
      end
      5'd18: begin
        settled.vb_re = settle_b;
      end
      5'd19: begin
        settled.vb_re = ring_s1.vb_re - settle_a;
        settled.vb_im = settle_b;
      end
      5'd20: begin
        settled.vb_im = ring_s1.vb_im + settle_a;
      end
      5'd21: begin
        settled.vd_re = settle_a;
      end
      5'd22: begin
        settled.w21_re = finish_w(settle_w[2]);
        settled.w21_im = finish_w(settle_w[3]);
      end
      5'd23: begin
        settled.dval = ring_s1.dacc3 - settle_a;
        settled.w20_re = finish_w(settle_w[2]);
        settled.w20_im = finish_w(settle_w[3]);
      end
      5'd24: begin
        settled.vd_re = ring_s1.vd_re - settle_a;
        settled.vd_im = ring_s1.vd_im + settle_b;
      end
      5'd25: begin
        settled.vc_re = ring_s1.vc_re + settle_b;
      end
      5'd26: begin
        settled.vc_im = ring_s1.vc_im + settle_a;
        settled.vd_re = ring_s1.vd_re + settle_b;
      end
      5'd27: begin
        settled.vd_re = ring_s1.vd_re - settle_a;
        settled.vd_im = ring_s1.vd_im + settle_b;
      end
      5'd30: begin
        settled.w32_re = finish_w(settle_w[0]);
        settled.w32_im = finish_w(settle_w[1]);
        settled.w31_re = finish_w(settle_w[2]);
        settled.w31_im = finish_w(settle_w[3]);
      end
      default: begin
      end
    endcase
  end

  // advance the ring
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active_s1 <= 1'b0;
      active_s2 <= 1'b0;
      active_p <= 1'b0;
    end else begin
      active_s1 <= next_active;
      active_s2 <= active_s1;
      active_p <= active_s2;
    end
  end

  always_ff @(posedge gated_clk) begin
    step_s1 <= next_step;
    step_s2 <= step_s1;
    step_p <= step_s2;
    ring_s1 <= next;
    ring_s2 <= settled;
    ring_p <= ring_s2;
    for (int m = 0; m < 4; m++) begin
      op_a[m] <= next_a[m];
      op_b[m] <= next_b[m];
    end
  end

  // finished sub-band
  assign result_valid = active_p && (step_p == 5'(LAST_STEP)) && result_free;
  assign result_sb = ring_p.sb;
  assign result_sb_valid = ring_p.sb_valid;
  assign result_exponent = ring_p.exponent;
  assign result_high = {ring_p.w32_im, ring_p.w32_re, ring_p.w31_im, ring_p.w31_re};
  assign result_low = {ring_p.w21_im, ring_p.w21_re, ring_p.w20_im, ring_p.w20_re,
                       ring_p.w10_im, ring_p.w10_re, ring_p.w33, ring_p.w22, ring_p.w11, ring_p.w00};

  // W30 is ready one cycle after result_valid, from the products of the last step.
  assign result_w30 = {finish_w(settle_w[1]), finish_w(settle_w[0])};
  assign result_w30_over = w30_over;

  // ask for the next sub-band while a context is idle or about to finish
  assign read_soon = !active_s1 || !active_s2 || !active_p
                     || (step_s1 >= 5'(READ_LEAD_STEP))
                     || (step_s2 >= 5'(READ_LEAD_STEP))
                     || (step_p >= 5'(READ_LEAD_STEP));

endmodule
