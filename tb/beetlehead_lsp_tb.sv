`timescale 1ns/1ps

// Beetlehead-LSP testbench

module beetlehead_lsp_tb;

  // Design ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [3:0]  adc_spot = '0;
  logic [15:0] adc_sample_a = '0;
  logic [15:0] adc_sample_b = '0;
  logic        enc_valid = 1'b0;
  logic [31:0] enc_x = '0;
  logic [31:0] enc_y = '0;
  logic [31:0] enc_z = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [95:0] res_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  beetlehead_lsp dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .adc_valid    (adc_valid),
    .adc_spot     (adc_spot),
    .adc_sample_a (adc_sample_a),
    .adc_sample_b (adc_sample_b),
    .enc_valid    (enc_valid),
    .enc_x        (enc_x),
    .enc_y        (enc_y),
    .enc_z        (enc_z),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Register map
  localparam bit [13:0] ADDR_CTRL      = 14'h0000;
  localparam bit [13:0] ADDR_WINDOW    = 14'h0004;
  localparam bit [13:0] ADDR_STEP      = 14'h0008;
  localparam bit [13:0] ADDR_OFFSET    = 14'h000C;
  localparam bit [13:0] ADDR_LOW_LIMIT = 14'h0010;
  localparam bit [13:0] ADDR_ZREF      = 14'h0014;
  localparam bit [13:0] ADDR_STATUS    = 14'h0018;
  localparam bit [13:0] ADDR_INFO      = 14'h001C;
  localparam bit [13:0] ADDR_PHASE     = 14'h0040;
  localparam bit [13:0] ADDR_SINE      = 14'h1000;
  localparam bit [13:0] ADDR_COEF      = 14'h2000;

  // Result timing and sizes from the interface
  localparam int WRITE_DELAY   = 28;
  localparam int PORT_DELAY    = 32;
  localparam int SPACING       = 4;
  localparam int LATENCY_LIMIT = 44;
  localparam int HELD_RESULTS  = 258;

  // Run options
  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 7.5;
  real    pclk_period = 20.0;
  longint edge_now = 0;
  longint pedge_now = 0;
  bit     core_clock_held = 0;

  // Core clock, counting rising edges; held low while core_clock_held is set
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      while (core_clock_held)
        #(0.5);
      edge_now++;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  // APB clock, started off the core clock's phase
  initial begin
    #(3.1);
    forever begin
      #(pclk_period / 2.0);
      pedge_now++;
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
    end
  end

  // Next input values, computed by the bench object and driven by module processes, because Verilator
  // does not re-evaluate the design's combinational logic after a class method writes a port.
  logic        next_rst_core_n = 1'b0;
  logic        next_adc_valid = 1'b0;
  logic [3:0]  next_adc_spot = '0;
  logic [15:0] next_adc_a = '0;
  logic [15:0] next_adc_b = '0;
  logic        next_enc_valid = 1'b0;
  logic [31:0] next_enc_x = '0;
  logic [31:0] next_enc_y = '0;
  logic [31:0] next_enc_z = '0;
  logic        next_res_ready = 1'b0;

  // APB master handshake. An event that fires while no process waits for it stays fired in Verilator,
  // so each of these is awaited whenever it fires.
  event        apb_request;
  event        apb_done;
  bit          apb_request_write = 0;
  bit [13:0]   apb_request_address = '0;
  bit [31:0]   apb_request_data = '0;
  bit          apb_request_now = 0;
  bit [31:0]   apb_response_data = '0;
  bit          apb_response_error = 0;
  bit          apb_response_aborted = 0;
  bit          apb_hung = 0;
  int          apb_setups = 0;
  longint      apb_setup_edge = 0;
  longint      apb_setup_pedge = 0;
  longint      apb_end_edge = 0;
  longint      apb_end_pedge = 0;

  // presetn pulses
  event        presetn_pulse;
  event        presetn_released;
  real         presetn_delay = 0.0;

  // Core reset pulses in test mode
  event        test_reset_pulse;
  event        test_reset_done;

  class Bench;

    // Random numbers
    longint unsigned rng = 64'h9E3779B97F4A7C15;

    function int unsigned random_word();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng[31:0] ^ rng[63:32];
    endfunction

    function int random_range(input int low, input int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function real random_real();
      return real'(random_word()) / 4294967296.0;
    endfunction

    // Error reporting
    int    error_count = 0;
    string first_error = "";

    function void fail(input string text);
      error_count++;
      if (first_error == "")
        first_error = text;
      $display("ERROR %s edge %0d: %s", test_name, edge_now, text);
      if (error_count >= 40) begin
        $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
        $finish;
      end
    endfunction

    function void stop_run(input string text);
      fail(text);
      $display("BENCH FAIL: %s", first_error);
      $finish;
    endfunction

    function longint sext(input longint value, input int bits);
      longint shifted = value <<< (64 - bits);
      return shifted >>> (64 - bits);
    endfunction

    function string describe(input bit [95:0] word);
      return $sformatf("%h (spot %0d lost %0d invalid %0d sat %0d low %0d height %0d y %0d x %0d)", word,
                       word[91:88], word[95], word[94], word[93], word[92], sext(word[87:64], 24),
                       sext(word[63:32], 32), sext(word[31:0], 32));
    endfunction

    // Register and table mirror

    int         num_spots = 16;
    bit         m_enable;
    int         m_window = 8;
    bit [7:0]   m_step;
    bit [11:0]  m_offset;
    bit [31:0]  m_low_limit;
    bit [31:0]  m_zref;
    bit [7:0]   m_phase [16];
    bit [15:0]  m_sine [256];
    bit         m_sine_known [256];
    bit [119:0] m_coef [256];
    bit         m_coef_known [256];
    int         stage_entry = -1;
    bit [3:0]   stage_flags;
    bit [23:0]  stage_value [4];
    bit         seq_err_seen;
    bit         overflow_seen;
    bit         enc_gap_seen;
    bit         enc_gap_unsure;

    typedef enum int {
      AREA_CTRL, AREA_WINDOW, AREA_STEP, AREA_OFFSET, AREA_LOW_LIMIT, AREA_ZREF, AREA_STATUS, AREA_INFO,
      AREA_PHASE, AREA_SINE, AREA_COEF, AREA_NONE
    } area_t;

    function area_t decode(input bit [13:0] address, output int index, output int part);
      bit [13:0] word = {address[13:2], 2'b00};
      index = 0;
      part = 0;
      case (word)
        ADDR_CTRL:      return AREA_CTRL;
        ADDR_WINDOW:    return AREA_WINDOW;
        ADDR_STEP:      return AREA_STEP;
        ADDR_OFFSET:    return AREA_OFFSET;
        ADDR_LOW_LIMIT: return AREA_LOW_LIMIT;
        ADDR_ZREF:      return AREA_ZREF;
        ADDR_STATUS:    return AREA_STATUS;
        ADDR_INFO:      return AREA_INFO;
        default: ;
      endcase
      if (word >= ADDR_PHASE && word < 14'h0080) begin
        index = int'(word - ADDR_PHASE) / 4;
        return index < num_spots ? AREA_PHASE : AREA_NONE;
      end
      if (word >= ADDR_SINE && word < 14'h1400) begin
        index = int'(word - ADDR_SINE) / 4;
        return AREA_SINE;
      end
      if (word >= ADDR_COEF) begin
        index = int'(word - ADDR_COEF) / 32;
        part = int'(word[4:2]);
        return part <= 4 ? AREA_COEF : AREA_NONE;
      end
      return AREA_NONE;
    endfunction

    function bit write_fails(input bit [13:0] address, input bit [31:0] data);
      int index;
      int part;
      case (decode(address, index, part))
        AREA_WINDOW: return !(data[6:0] >= 8 && data[6:0] <= 64);
        AREA_INFO:   return 1;
        AREA_NONE:   return 1;
        AREA_SINE:   return m_enable;
        AREA_COEF:   return part == 4 && !(stage_entry == index && stage_flags == 4'hF);
        default:     return 0;
      endcase
    endfunction

    function void apply_write(input bit [13:0] address, input bit [31:0] data);
      int index;
      int part;
      case (decode(address, index, part))
        AREA_CTRL: begin
          m_enable = data[0];
          if (!data[0])
            model_abandon(0);
          intake_on = data[0];
        end
        AREA_WINDOW:    m_window = int'(data[6:0]);
        AREA_STEP:      m_step = data[7:0];
        AREA_OFFSET:    m_offset = data[11:0];
        AREA_LOW_LIMIT: m_low_limit = data;
        AREA_ZREF:      m_zref = data;
        AREA_STATUS: begin
          if (data[0])
            seq_err_seen = 0;
          if (data[1])
            overflow_seen = 0;
          if (data[2]) begin
            enc_gap_seen = 0;
            enc_gap_unsure = 0;
          end
        end
        AREA_PHASE: m_phase[index] = data[7:0];
        AREA_SINE: begin
          m_sine[index] = data[15:0];
          m_sine_known[index] = 1;
        end
        AREA_COEF: begin
          if (part < 4) begin
            if (index != stage_entry) begin
              stage_flags = 0;
              stage_entry = index;
            end
            stage_value[part] = data[23:0];
            stage_flags[part] = 1;
          end else begin
            m_coef[index] = {data[23:0], stage_value[3], stage_value[2], stage_value[1], stage_value[0]};
            m_coef_known[index] = 1;
            stage_flags = 0;
          end
        end
        default: ;
      endcase
    endfunction

    // Expected read data and the bits that are compared; STATUS flags are checked on their own
    function void read_expect(input bit [13:0] address, output bit error, output bit [31:0] value,
                              output bit [31:0] mask);
      int index;
      int part;
      error = 0;
      value = '0;
      mask = '1;
      case (decode(address, index, part))
        AREA_CTRL:      value = {31'b0, m_enable};
        AREA_WINDOW:    value = 32'(m_window);
        AREA_STEP:      value = {24'b0, m_step};
        AREA_OFFSET:    value = {20'b0, m_offset};
        AREA_LOW_LIMIT: value = m_low_limit;
        AREA_ZREF:      value = m_zref;
        AREA_STATUS:    mask = 32'hFFFF_FFF8;
        AREA_INFO: begin
          value = 32'(num_spots);
          mask = 32'hFE00_FFFF;
        end
        AREA_PHASE: value = {24'b0, m_phase[index]};
        AREA_SINE: begin
          if (m_enable)
            error = 1;
          else begin
            value = {16'b0, m_sine[index]};
            if (!m_sine_known[index])
              mask = 32'hFFFF_0000;
          end
        end
        AREA_COEF: begin
          value = {8'b0, m_coef[index][24 * part +: 24]};
          if (!m_coef_known[index])
            mask = 32'hFF00_0000;
        end
        default: error = 1;
      endcase
    endfunction

    function void reset_mirror();
      m_enable = 0;
      m_window = 8;
      m_step = 0;
      m_offset = 0;
      m_low_limit = 0;
      m_zref = 0;
      foreach (m_phase[spot])
        m_phase[spot] = 0;
      stage_entry = -1;
      stage_flags = 0;
      seq_err_seen = 0;
      overflow_seen = 0;
      enc_gap_seen = 0;
      enc_gap_unsure = 0;
    endfunction

    // Reference arithmetic

    function longint saturate(input longint value, input int bits, inout bit flag);
      longint top = (longint'(1) <<< (bits - 1)) - 1;
      longint bottom = -(longint'(1) <<< (bits - 1));
      if (value > top) begin
        flag = 1;
        return top;
      end
      if (value < bottom) begin
        flag = 1;
        return bottom;
      end
      return value;
    endfunction

    function void normalize(input longint sum_a, input longint sum_b, input bit [31:0] low_limit,
                            output longint q, output bit low, output bit q_sat);
      longint sum = sum_a + sum_b;
      longint difference = sum_a - sum_b;
      longint magnitude;
      longint sum_norm;
      longint magnitude_norm;
      longint quotient;
      int shift;
      int top_bit;
      q = 0;
      low = 0;
      q_sat = 0;
      if (sum <= longint'(low_limit)) begin
        low = 1;
        return;
      end
      magnitude = difference < 0 ? -difference : difference;
      if (magnitude >= 2 * sum) begin
        q_sat = 1;
        q = difference < 0 ? -longint'(524287) : longint'(524287);
        return;
      end
      top_bit = 0;
      for (int bit_index = 0; bit_index < 63; bit_index++)
        if (sum[bit_index])
          top_bit = bit_index;
      shift = 37 - top_bit;
      sum_norm = (sum <<< shift) >>> 14;
      magnitude_norm = (magnitude <<< shift) >>> 14;
      quotient = (magnitude_norm <<< 18) / sum_norm;
      if (quotient > 524287) begin
        quotient = 524287;
        q_sat = 1;
      end
      q = difference < 0 ? -quotient : quotient;
    endfunction

    function bit [95:0] result_word(input int spot, input longint q, input bit low, input bit q_sat,
                                    input bit [119:0] entry, input bit position_valid,
                                    input longint x, input longint y, input longint z);
      bit sat = q_sat;
      longint h = sext(longint'(entry[96 +: 24]), 24);
      for (int k = 3; k >= 0; k--)
        h = saturate(((h * q) >>> 18) + sext(longint'(entry[24 * k +: 24]), 24), 24, sat);
      h = saturate(h + (position_valid ? z : 0) - sext(longint'(m_zref), 32), 24, sat);
      return {1'b0, !position_valid, sat, low, 4'(spot), h[23:0],
              position_valid ? y[31:0] : 32'h0, position_valid ? x[31:0] : 32'h0};
    endfunction

    function int segment_of(input longint q);
      bit [19:0] bits = q[19:0];
      return int'(bits[19:16]);
    endfunction

    // Window and position model

    typedef struct {
      bit [95:0] data;
      bit        has_alt;
      bit [95:0] alt;
      longint    close;
      int        spot;
      int        window;
      bit        timed;
    } expect_t;

    bit         intake_on;
    bit         window_open;
    int         window_expect;
    int         window_round;
    int         window_rounds;
    longint     window_first;
    longint     sum_a [16];
    longint     sum_b [16];
    int         windows_closed;
    int         windows_abandoned;
    longint     close_edges [$];
    int         unknown_uses;
    bit         timing_check = 1;
    int         r4_entry = -1;
    int         r4_at_close;
    int         r4_after_close;
    bit [119:0] r4_version [2];
    expect_t    expect_q [$];
    longint     write_edge_log [$];
    int         results_expected;
    int         expected_low;
    int         expected_sat;
    int         expected_invalid;
    bit         last_position_valid;

    bit         enc_seen;
    longint     enc_last;
    int         enc_run;
    bit [31:0]  enc_hist_x [$];
    bit [31:0]  enc_hist_y [$];
    bit [31:0]  enc_hist_z [$];

    function longint interpolate(input bit [31:0] older, input bit [31:0] newer, input longint f);
      longint p0 = sext(longint'(older), 32);
      longint p1 = sext(longint'(newer), 32);
      return p0 + (((p1 - p0) * f) >>> 5);
    endfunction

    // Stamps are edge counts, and their differences are exact however long a window or an encoder gap lasts
    function void window_position(input longint first, input longint last, output bit valid,
                                  output longint x, output longint y, output longint z);
      longint d;
      longint m;
      longint f;
      int p0;
      int p1;
      valid = 0;
      x = 0;
      y = 0;
      z = 0;
      if (enc_run < 1)
        return;
      d = 2 * (enc_last - last) + (last - first) + 2 * longint'(m_offset);
      if (d < 0)
        return;
      m = (d + 31) / 32;
      if (m >= enc_run)
        return;
      f = 32 * m - d;
      p0 = int'(m);
      p1 = f == 0 ? p0 : p0 - 1;
      x = interpolate(enc_hist_x[p0], enc_hist_x[p1], f);
      y = interpolate(enc_hist_y[p0], enc_hist_y[p1], f);
      z = interpolate(enc_hist_z[p0], enc_hist_z[p1], f);
      valid = 1;
    endfunction

    function void model_encoder(input longint stamp, input bit [31:0] x, input bit [31:0] y,
                                input bit [31:0] z);
      if (enc_seen) begin
        if (stamp - enc_last == 16)
          enc_run = enc_run < 255 ? enc_run + 1 : 255;
        else begin
          enc_run = 1;
          enc_gap_seen = 1;
        end
      end else begin
        enc_run = 1;
        enc_gap_unsure = 1;
      end
      enc_seen = 1;
      enc_last = stamp;
      enc_hist_x.push_front(x);
      enc_hist_y.push_front(y);
      enc_hist_z.push_front(z);
      if (enc_hist_x.size() > 256) begin
        void'(enc_hist_x.pop_back());
        void'(enc_hist_y.pop_back());
        void'(enc_hist_z.pop_back());
      end
    endfunction

    function void close_window(input longint last);
      bit valid;
      longint x;
      longint y;
      longint z;
      window_position(window_first, last, valid, x, y, z);
      last_position_valid = valid;
      for (int spot = 0; spot < num_spots; spot++) begin
        expect_t item;
        longint q;
        bit low;
        bit q_sat;
        int entry;
        normalize(sum_a[spot], sum_b[spot], m_low_limit, q, low, q_sat);
        entry = 16 * spot + segment_of(q);
        if (!m_coef_known[entry])
          unknown_uses++;
        item.data = result_word(spot, q, low, q_sat, m_coef[entry], valid, x, y, z);
        item.has_alt = 0;
        item.alt = '0;
        if (entry == r4_entry) begin
          item.has_alt = 1;
          item.alt = result_word(spot, q, low, q_sat, m_coef[entry] == r4_version[0] ? r4_version[1] : r4_version[0],
                                 valid, x, y, z);
        end
        item.close = last;
        item.spot = spot;
        item.window = windows_closed;
        item.timed = timing_check;
        expect_q.push_back(item);
        write_edge_log.push_back(last + WRITE_DELAY + SPACING * spot);
        results_expected++;
        expected_low += int'(item.data[92]);
        expected_sat += int'(item.data[93]);
        expected_invalid += int'(item.data[94]);
      end
      windows_closed++;
      close_edges.push_back(last);
      window_open = 0;
    endfunction

    function void model_sample(input longint stamp, input int tag, input bit [15:0] a, input bit [15:0] b);
      int address;
      longint sine_value;
      longint product_a;
      longint product_b;
      if (!intake_on)
        return;
      if (!window_open) begin
        if (tag != 0)
          return;
        window_open = 1;
        window_rounds = m_window;
        window_first = stamp;
        window_round = 0;
        window_expect = 0;
      end else if (tag != window_expect) begin
        model_abandon(1);
        return;
      end
      address = (int'(m_phase[tag]) + window_round * int'(m_step)) % 256;
      if (!m_sine_known[address])
        unknown_uses++;
      sine_value = sext(longint'(m_sine[address]), 16);
      product_a = sext(longint'(a), 16) * sine_value;
      product_b = sext(longint'(b), 16) * sine_value;
      if (window_round == 0) begin
        sum_a[tag] = product_a;
        sum_b[tag] = product_b;
      end else begin
        sum_a[tag] += product_a;
        sum_b[tag] += product_b;
      end
      if (tag == num_spots - 1) begin
        if (window_round == window_rounds - 1)
          close_window(stamp);
        else begin
          window_round++;
          window_expect = 0;
        end
      end else
        window_expect = tag + 1;
    endfunction

    function void model_abandon(input bit order_break);
      if (window_open)
        windows_abandoned++;
      window_open = 0;
      if (order_break)
        seq_err_seen = 1;
    endfunction

    // Core reset sequencing, input driver and result monitor (one process on clk_core)

    typedef struct packed {
      bit        adc;
      bit [3:0]  spot;
      bit [15:0] a;
      bit [15:0] b;
      bit        enc;
      bit [31:0] x;
      bit [31:0] y;
      bit [31:0] z;
    } cycle_t;

    cycle_t     cycle_q [$];
    bit         enc_auto;
    longint     enc_next;
    longint     enc_base;
    longint     enc_stop_after = 64'h7FFF_FFFF_FFFF_FFFF;
    int         enc_delay_once;
    int         enc_data_mode;
    longint     walk_x;
    longint     walk_y;
    longint     walk_z;
    int         ready_mode;
    int         ready_percent = 60;

    bit         reset_armed = 1;
    longint     reset_low_edge = 1;
    longint     reset_high_edge = 21;
    bit         restart_encoder;
    int         core_resets;

    bit         port_holding;
    longint     port_appear;
    bit [95:0]  port_data;
    bit         use_vectors;
    bit [95:0]  vector_q [$];
    bit         allow_drops;
    int         results_taken;
    int         results_dropped;
    int         window_taken [int];
    longint     window_first_appear [int];
    int         previous_window = -1;
    longint     previous_appear;
    int         max_spacing;
    int         min_spacing = 1000;
    int         max_latency;
    int         model_disagreements;
    int         scan_complaints;

    function bit in_reset(input longint stamp);
      return stamp >= reset_low_edge + 1 && stamp <= reset_high_edge + 1;
    endfunction

    function void model_core_reset();
      core_resets++;
      intake_on = 0;
      window_open = 0;
      expect_q.delete();
      enc_seen = 0;
      enc_run = 0;
      enc_hist_x.delete();
      enc_hist_y.delete();
      enc_hist_z.delete();
      port_holding = 0;
      reset_mirror();
    endfunction

    function bit [95:0] next_encoder_sample();
      case (enc_data_mode)
        1: begin
          // alternate between the ends of the range, so that P1 - P0 needs 33 bits
          walk_x = walk_x[31] ? longint'(32'h7FFF_FF00 - (random_word() % 4096))
                              : longint'(32'h8000_0100 + (random_word() % 4096));
          walk_y = walk_y[31] ? longint'(32'h7FFF_0000 + (random_word() % 65536))
                              : longint'(32'h8000_0000 + (random_word() % 65536));
          walk_z = sext(longint'(random_word()), 22);
        end
        default: begin
          walk_x += sext(longint'(random_word()), 24);
          walk_y += sext(longint'(random_word()), 20);
          walk_z += sext(longint'(random_word()), 14);
          if (walk_z > 1_000_000 || walk_z < -1_000_000)
            walk_z = 0;
        end
      endcase
      return {walk_x[31:0], walk_y[31:0], walk_z[31:0]};
    endfunction

    function void take_result(input bit [95:0] got, input longint appear);
      expect_t item;
      bit [95:0] vector = '0;
      bit have_vector = 0;
      int skipped;
      results_taken++;
      if (use_vectors) begin
        if (vector_q.size() == 0)
          fail($sformatf("result %0d beyond the end of the expected file: %s", results_taken, describe(got)));
        else begin
          vector = vector_q.pop_front();
          have_vector = 1;
          if (got != vector)
            fail($sformatf("result %0d: expected %s, seen %s", results_taken, describe(vector), describe(got)));
        end
      end
      if (expect_q.size() == 0) begin
        if (!use_vectors)
          fail($sformatf("unexpected result %s", describe(got)));
        return;
      end
      if (allow_drops) begin
        skipped = -1;
        for (int index = 0; index < expect_q.size(); index++)
          if (got[94:0] == expect_q[index].data[94:0]) begin
            skipped = index;
            break;
          end
        if (skipped < 0) begin
          fail($sformatf("result matches no pending result: %s, next expected %s", describe(got),
                         describe(expect_q[0].data)));
          return;
        end
        repeat (skipped)
          void'(expect_q.pop_front());
        results_dropped += skipped;
        if (skipped > 0)
          overflow_seen = 1;
        if (got[95] != (skipped > 0))
          fail($sformatf("status.lost is %0d after %0d dropped results: %s", got[95], skipped, describe(got)));
      end
      item = expect_q.pop_front();
      if (use_vectors) begin
        if (have_vector && item.data != vector && !(item.has_alt && item.alt == vector)) begin
          model_disagreements++;
          fail($sformatf("reference model and vector file disagree on result %0d: model %s, file %s", results_taken,
                         describe(item.data), describe(vector)));
        end
      end else if (item.has_alt && got == item.data)
        r4_at_close++;
      else if (item.has_alt && got == item.alt)
        r4_after_close++;
      else if (!allow_drops && got != item.data) begin
        if (item.has_alt)
          fail($sformatf("window %0d spot %0d: expected %s or %s, seen %s", item.window, item.spot, describe(item.data),
                         describe(item.alt), describe(got)));
        else
          fail($sformatf("window %0d spot %0d: expected %s, seen %s", item.window, item.spot, describe(item.data),
                         describe(got)));
      end
      if (item.timed && appear != item.close + PORT_DELAY + SPACING * item.spot)
        fail($sformatf("window %0d spot %0d appeared at edge %0d, expected w + %0d + %0d x %0d = %0d (w = %0d)",
                       item.window, item.spot, appear, PORT_DELAY, SPACING, item.spot,
                       item.close + PORT_DELAY + SPACING * item.spot, item.close));
      window_taken[item.window] = window_taken.exists(item.window) ? window_taken[item.window] + 1 : 1;
      if (item.timed) begin
        if (item.spot == 0) begin
          window_first_appear[item.window] = appear;
          if (appear - 4 - item.close > max_latency)
            max_latency = int'(appear - 4 - item.close);
        end else if (previous_window == item.window) begin
          if (appear - previous_appear > max_spacing)
            max_spacing = int'(appear - previous_appear);
          if (appear - previous_appear < min_spacing)
            min_spacing = int'(appear - previous_appear);
        end
      end
      previous_window = item.window;
      previous_appear = appear;
    endfunction

    function void check_port();
      if (edge_now < 3)
        return;
      if (scan_out !== 8'h00 && scan_complaints == 0) begin
        scan_complaints++;
        fail($sformatf("scan_out is %h in functional operation", scan_out));
      end
      if (in_reset(edge_now - 1)) begin
        if (res_valid !== 1'b0)
          fail("res_valid is high while the core is in reset");
        port_holding = 0;
        return;
      end
      if (res_valid === 1'b1) begin
        if (!port_holding) begin
          port_holding = 1;
          port_appear = edge_now - 1;
          port_data = res_data;
        end else if (res_data !== port_data)
          fail($sformatf("res_data changed from %h to %h before the result was taken", port_data, res_data));
        if (res_ready) begin
          take_result(res_data, port_appear);
          port_holding = 0;
        end
      end else begin
        if (res_valid !== 1'b0)
          fail("res_valid is unknown");
        if (port_holding)
          fail("res_valid fell before the result was taken");
        port_holding = 0;
      end
    endfunction

    function void step_reset();
      if (!reset_armed)
        return;
      if (edge_now + 1 == reset_low_edge)
        next_rst_core_n = 1'b0;
      if (edge_now + 1 == reset_high_edge)
        next_rst_core_n = 1'b1;
      if (edge_now == reset_low_edge + 1)
        model_core_reset();
      if (edge_now == reset_high_edge + 1) begin
        reset_armed = 0;
        if (restart_encoder) begin
          enc_next = edge_now + 1;
          enc_base = enc_next;
        end
      end
    endfunction

    function void drive_inputs();
      cycle_t item = '0;
      longint sample_edge = edge_now + 1;
      bit [95:0] position;
      if (cycle_q.size() > 0)
        item = cycle_q.pop_front();
      if (enc_auto && sample_edge == enc_next) begin
        if (enc_delay_once > 0) begin
          enc_next += enc_delay_once;
          enc_base = enc_next;
          enc_delay_once = 0;
        end else begin
          if (sample_edge <= enc_stop_after) begin
            position = next_encoder_sample();
            item.enc = 1;
            {item.x, item.y, item.z} = position;
          end
          enc_next += 16;
        end
      end
      next_adc_valid = item.adc;
      next_adc_spot = item.adc ? item.spot : 4'(random_word());
      next_adc_a = item.adc ? item.a : 16'(random_word());
      next_adc_b = item.adc ? item.b : 16'(random_word());
      next_enc_valid = item.enc;
      next_enc_x = item.enc ? item.x : random_word();
      next_enc_y = item.enc ? item.y : random_word();
      next_enc_z = item.enc ? item.z : random_word();
      case (ready_mode)
        0: next_res_ready = 1'b1;
        1: next_res_ready = random_range(0, 99) < ready_percent;
        default: next_res_ready = 1'b0;
      endcase
      if (!in_reset(sample_edge)) begin
        if (item.enc)
          model_encoder(sample_edge, item.x, item.y, item.z);
        if (item.adc)
          model_sample(sample_edge, int'(item.spot), item.a, item.b);
      end
    endfunction

    function void clock_edge();
      check_port();
      step_reset();
      drive_inputs();
    endfunction

    // APB master

    bit apb_busy;

    task apb_transfer(input bit write, input bit [13:0] address, input bit [31:0] wdata,
                      output bit [31:0] rdata, output bit error, output bit aborted, input bit start_now = 0);
      while (apb_busy)
        @(posedge pclk);
      apb_busy = 1;
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = write ? wdata : random_word();
      apb_request_now = start_now;
      -> apb_request;
      @(apb_done);
      rdata = apb_response_data;
      error = apb_response_error;
      aborted = apb_response_aborted;
      if (apb_hung)
        stop_run($sformatf("APB %s of %h gets no pready in 400 pclk cycles", write ? "write" : "read", address));
      apb_busy = 0;
    endtask

    // Write through the mirror, which predicts pslverr
    task reg_write(input bit [13:0] address, input bit [31:0] data);
      bit [31:0] rdata;
      bit error;
      bit aborted;
      bit expected = write_fails(address, data);
      apb_transfer(1, address, data, rdata, error, aborted);
      if (aborted)
        fail($sformatf("APB write %h <- %h was cut by presetn", address, data));
      else if (error !== expected)
        fail($sformatf("APB write %h <- %h ended with pslverr %0d, expected %0d", address, data, error, expected));
      if (!aborted && !error && !expected)
        apply_write(address, data);
    endtask

    // Read and compare with the mirror
    task reg_read(input bit [13:0] address, output bit [31:0] data);
      bit error;
      bit aborted;
      bit expected;
      bit [31:0] value;
      bit [31:0] mask;
      read_expect(address, expected, value, mask);
      apb_transfer(0, address, '0, data, error, aborted);
      if (aborted)
        fail($sformatf("APB read of %h was cut by presetn", address));
      else if (error !== expected)
        fail($sformatf("APB read of %h ended with pslverr %0d, expected %0d", address, error, expected));
      else if ((data & mask) !== (value & mask))
        fail($sformatf("APB read of %h gave %h, expected %h (compared bits %h)", address, data, value, mask));
    endtask

    task reg_check(input bit [13:0] address);
      bit [31:0] data;
      reg_read(address, data);
    endtask

    task check_registers();
      reg_check(ADDR_CTRL);
      reg_check(ADDR_WINDOW);
      reg_check(ADDR_STEP);
      reg_check(ADDR_OFFSET);
      reg_check(ADDR_LOW_LIMIT);
      reg_check(ADDR_ZREF);
      reg_check(ADDR_INFO);
      for (int spot = 0; spot < num_spots; spot++)
        reg_check(ADDR_PHASE + 14'(4 * spot));
    endtask

    // Compare STATUS with the flags the model saw, then clear them
    task check_status(input string where, input bit clear = 1);
      bit [31:0] data;
      reg_read(ADDR_STATUS, data);
      if (data[0] !== seq_err_seen)
        fail($sformatf("%s: STATUS.SEQ_ERR is %0d, expected %0d", where, data[0], seq_err_seen));
      if (data[1] !== overflow_seen)
        fail($sformatf("%s: STATUS.OVERFLOW is %0d, expected %0d", where, data[1], overflow_seen));
      if (!(enc_gap_unsure && !enc_gap_seen) && data[2] !== enc_gap_seen)
        fail($sformatf("%s: STATUS.ENC_GAP is %0d, expected %0d", where, data[2], enc_gap_seen));
      if (enc_gap_unsure && !enc_gap_seen)
        $display("note: %s: STATUS.ENC_GAP is %0d after the first encoder sample since reset", where, data[2]);
      $display("progress: %s: STATUS %h", where, data[2:0]);
      if (clear)
        reg_write(ADDR_STATUS, 32'h7);
    endtask

    task read_info_level(output int level);
      bit [31:0] data;
      reg_read(ADDR_INFO, data);
      level = int'(data[24:16]);
    endtask

    // Stimulus

    int gap_before [64][16];

    function bit [15:0] clip16(input longint value);
      if (value > 32767)
        return 16'h7FFF;
      if (value < -32768)
        return 16'h8000;
      return value[15:0];
    endfunction

    function longint reference_of(input int spot, input int round);
      return sext(longint'(m_sine[(int'(m_phase[spot]) + round * int'(m_step)) % 256]), 16);
    endfunction

    function void push_idle(input int cycles);
      cycle_t item = '0;
      repeat (cycles)
        cycle_q.push_back(item);
    endfunction

    function void push_sample(input int tag, input bit [15:0] a, input bit [15:0] b);
      cycle_t item = '0;
      item.adc = 1;
      item.spot = 4'(tag);
      item.a = a;
      item.b = b;
      cycle_q.push_back(item);
    endfunction

    // Data modes: 0 random, 1 demodulated signal, 2 either for each spot, 3 full-scale extremes
    function void sample_data(input int mode, input int spot, input int round, input real gain_a,
                              input real gain_b, output bit [15:0] a, output bit [15:0] b);
      longint sine_value = reference_of(spot, round);
      case (mode)
        1: begin
          a = clip16(longint'($rtoi(gain_a * real'(sine_value))) + random_range(-40, 40));
          b = clip16(longint'($rtoi(gain_b * real'(sine_value))) + random_range(-40, 40));
        end
        3: begin
          a = random_word() % 2 ? 16'h7FFF : 16'h8000;
          b = random_word() % 3 == 0 ? 16'h8000 : 16'(random_word());
        end
        default: begin
          a = 16'(random_word());
          b = 16'(random_word());
        end
      endcase
    endfunction

    // Gap modes: 0 full rate, 1 a few idle cycles, 2 up to ten idle cycles, 3 the gap_before table
    function void push_window(input int rounds, input int gap_mode, input int data_mode);
      real gain_a [16];
      real gain_b [16];
      int mode [16];
      for (int spot = 0; spot < 16; spot++) begin
        gain_a[spot] = 0.05 + 0.95 * random_real();
        gain_b[spot] = 0.05 + 0.95 * random_real();
        mode[spot] = data_mode == 2 ? (random_word() % 2 == 0 ? 0 : 1) : data_mode;
      end
      for (int round = 0; round < rounds; round++)
        for (int spot = 0; spot < num_spots; spot++) begin
          bit [15:0] a;
          bit [15:0] b;
          case (gap_mode)
            1: push_idle(random_range(0, 3) == 0 ? random_range(1, 3) : 0);
            2: push_idle(random_range(0, 10));
            3: push_idle(gap_before[round][spot]);
            default: ;
          endcase
          sample_data(mode[spot], spot, round, gain_a[spot], gain_b[spot], a, b);
          push_sample(spot, a, b);
        end
    endfunction

    // A window whose sample at (round, spot) carries another tag; the rest of that round follows
    function void push_broken_window(input int rounds, input int bad_round, input int bad_spot,
                                     input int bad_tag);
      for (int round = 0; round <= bad_round; round++)
        for (int spot = 0; spot < num_spots; spot++) begin
          bit [15:0] a;
          bit [15:0] b;
          sample_data(0, spot, round, 0.5, 0.5, a, b);
          push_sample(round == bad_round && spot == bad_spot ? bad_tag : spot, a, b);
        end
    endfunction

    bit traffic_on;
    int traffic_gap_mode;
    int traffic_data_mode = 1;

    task traffic();
      while (traffic_on) begin
        if (cycle_q.size() < 64)
          push_window(m_window, traffic_gap_mode, traffic_data_mode);
        @(posedge clk_core);
      end
    endtask

    task wait_edges(input int count);
      repeat (count)
        @(posedge clk_core);
    endtask

    task wait_stream();
      while (cycle_q.size() != 0)
        @(posedge clk_core);
    endtask

    task wait_drained(input int limit = 2000);
      int waited = 0;
      wait_stream();
      while ((expect_q.size() != 0 || (use_vectors && vector_q.size() != 0) || port_holding) && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (expect_q.size() != 0) begin
        fail($sformatf("%0d expected results never arrived, first: window %0d spot %0d %s", expect_q.size(),
                       expect_q[0].window, expect_q[0].spot, describe(expect_q[0].data)));
        expect_q.delete();
      end
      if (use_vectors && vector_q.size() != 0) begin
        fail($sformatf("%0d results of the expected file never arrived, first %s", vector_q.size(),
                       describe(vector_q[0])));
        vector_q.delete();
      end
    endtask

    // Encoder samples every 16 cycles from the given edge
    task start_encoder(input int mode, input int lead = 4);
      enc_data_mode = mode;
      enc_stop_after = 64'h7FFF_FFFF_FFFF_FFFF;
      enc_next = edge_now + lead;
      enc_base = enc_next;
      enc_auto = 1;
    endtask

    // Tables and configuration

    function bit [119:0] random_entry();
      bit [119:0] entry;
      entry[0 +: 24] = 24'(sext(longint'(random_word()), 23));
      entry[24 +: 24] = 24'(sext(longint'(random_word()), 23));
      entry[48 +: 24] = 24'(sext(longint'(random_word()), 22));
      entry[72 +: 24] = 24'(sext(longint'(random_word()), 21));
      entry[96 +: 24] = 24'(sext(longint'(random_word()), 21));
      return entry;
    endfunction

    task write_entry(input int entry, input bit [119:0] value);
      for (int part = 0; part < 5; part++)
        reg_write(ADDR_COEF + 14'(32 * entry + 4 * part), {8'b0, value[24 * part +: 24]});
    endtask

    task check_entry(input int entry);
      for (int part = 0; part < 5; part++)
        reg_check(ADDR_COEF + 14'(32 * entry + 4 * part));
    endtask

    // Read the whole entry without a mirror; pslverr or a cut transfer is a failure
    task read_entry(input int entry, output bit [119:0] value);
      bit [31:0] data;
      bit error;
      bit aborted;
      value = '0;
      for (int part = 0; part < 5; part++) begin
        apb_transfer(0, ADDR_COEF + 14'(32 * entry + 4 * part), '0, data, error, aborted);
        if (error || aborted)
          fail($sformatf("read of coefficient %0d of entry %0d ended with pslverr %0d, cut %0d", part, entry, error,
                         aborted));
        if (data[31:24] != 0)
          fail($sformatf("coefficient read of entry %0d gave unused bits %h", entry, data));
        value[24 * part +: 24] = data[23:0];
      end
    endtask

    task load_sine(input int mode);
      for (int address = 0; address < 256; address++) begin
        longint value = mode == 0 ? longint'($rtoi(30000.0 * $sin(6.283185307179586 * address / 256.0))) +
                                    random_range(-300, 300) : longint'(random_word());
        reg_write(ADDR_SINE + 14'(4 * address), {16'b0, value[15:0]});
      end
    endtask

    task load_coefficients();
      for (int entry = 0; entry < 16 * num_spots; entry++)
        write_entry(entry, random_entry());
    endtask

    task load_tables();
      $display("progress: loading the sine and coefficient tables");
      load_sine(0);
      load_coefficients();
    endtask

    task configure(input int window, input int step, input int offset, input bit [31:0] low_limit,
                   input bit [31:0] zref, input bit random_phases);
      reg_write(ADDR_WINDOW, 32'(window));
      reg_write(ADDR_STEP, 32'(step));
      reg_write(ADDR_OFFSET, 32'(offset));
      reg_write(ADDR_LOW_LIMIT, low_limit);
      reg_write(ADDR_ZREF, zref);
      for (int spot = 0; spot < num_spots; spot++)
        reg_write(ADDR_PHASE + 14'(4 * spot), random_phases ? 32'(random_range(0, 255)) : 32'(spot * 16));
    endtask

    task enable_intake();
      reg_write(ADDR_CTRL, 32'h1);
    endtask

    // A window pushed so that its first sample is taken at the edge first
    task push_at(input longint first, input int rounds, input int data_mode);
      if (edge_now > first - 2)
        stop_run($sformatf("bench: window planned for edge %0d, now %0d", first, edge_now));
      while (edge_now < first - 2)
        @(posedge clk_core);
      @(negedge clk_core);
      if (cycle_q.size() != 0)
        stop_run("bench: stream not empty for a planned window");
      push_window(rounds, 0, data_mode);
    endtask

    // Newest automatic encoder edge at or before the given edge
    function longint encoder_edge_before(input longint stamp);
      longint last = stamp < enc_stop_after ? stamp : enc_stop_after;
      if (last < enc_base)
        return -1;
      return enc_base + 16 * ((last - enc_base) / 16);
    endfunction

    // Plan a full-rate window and OFFSET so that the position unit sees d = target half cycles
    task planned_window(input int rounds, input int target, input int lead);
      longint first = edge_now + lead;
      longint last;
      longint newest;
      longint offset;
      last = first + rounds * num_spots - 1;
      if (((first + last) & 1) != (target & 1)) begin
        first++;
        last++;
      end
      newest = encoder_edge_before(last);
      offset = (target - 2 * newest + first + last) / 2;
      if (offset < 0 || offset > 4095)
        stop_run($sformatf("bench: no OFFSET gives d = %0d (offset %0d)", target, offset));
      reg_write(ADDR_OFFSET, 32'(offset));
      $display("progress: window at edges %0d to %0d, newest encoder sample %0d, OFFSET %0d, d = %0d", first, last,
               newest, offset, target);
      push_at(first, rounds, 1);
    endtask

    // Model vectors

    task run_vectors(input string name);
      string path;
      string line;
      int file;
      int lines;
      bit [13:0] address;
      bit [31:0] data;
      bit [95:0] word;
      int valid;
      int spot;
      int a;
      int b;
      int enc;
      bit [31:0] x;
      bit [31:0] y;
      bit [31:0] z;
      bit [13:0] write_address [$];
      bit [31:0] write_data [$];
      bit write_refused [$];
      bit refused;
      cycle_t cycles [$];
      string expect_path;
      int first_window = windows_closed;

      path = {"tests/cases/", name, ".stim"};
      file = $fopen(path, "r");
      if (file == 0)
        stop_run($sformatf("cannot open %s", path));
      lines = 0;
      refused = 0;
      while ($fgets(line, file)) begin
        lines++;
        if (line.len() >= 9 && line.substr(0, 8) == "# refused")
          refused = 1;
        if (line.len() < 2 || line[0] == "#")
          continue;
        if (line[0] == "w") begin
          if ($sscanf(line, "w %h %h", address, data) != 2)
            stop_run($sformatf("%s line %0d is not a write: %s", path, lines, line));
          write_address.push_back(address);
          write_data.push_back(data);
          write_refused.push_back(refused);
          refused = 0;
        end else if (line[0] == "c") begin
          cycle_t item = '0;
          if ($sscanf(line, "c %h %h %h %h %h %h %h %h", valid, spot, a, b, enc, x, y, z) != 8)
            stop_run($sformatf("%s line %0d is not a cycle: %s", path, lines, line));
          item.adc = valid[0];
          item.spot = 4'(spot);
          item.a = 16'(a);
          item.b = 16'(b);
          item.enc = enc[0];
          item.x = x;
          item.y = y;
          item.z = z;
          cycles.push_back(item);
        end else
          stop_run($sformatf("%s line %0d is not understood: %s", path, lines, line));
      end
      $fclose(file);

      path = {"tests/cases/", name, ".exp"};
      if ($value$plusargs("exp=%s", expect_path))
        path = expect_path;
      file = $fopen(path, "r");
      if (file == 0)
        stop_run($sformatf("cannot open %s", path));
      lines = 0;
      while ($fgets(line, file)) begin
        lines++;
        if (line.len() < 2 || line[0] == "#")
          continue;
        if ($sscanf(line, "%h", word) != 1)
          stop_run($sformatf("%s line %0d is not a result: %s", path, lines, line));
        vector_q.push_back(word);
      end
      $fclose(file);
      $display("progress: %s: %0d writes, %0d cycles, %0d results expected", name, write_address.size(),
               cycles.size(), vector_q.size());

      use_vectors = 1;
      foreach (write_address[index]) begin
        if (write_fails(write_address[index], write_data[index]) != write_refused[index]) begin
          model_disagreements++;
          fail($sformatf("%s: the vector file marks write %0d (%h <- %h) refused %0d, the bench's model %0d", name,
                         index, write_address[index], write_data[index], write_refused[index],
                         !write_refused[index]));
        end
        reg_write(write_address[index], write_data[index]);
      end
      $display("progress: %s: writes done at edge %0d, driving cycles", name, edge_now);
      @(negedge clk_core);
      foreach (cycles[index])
        cycle_q.push_back(cycles[index]);
      while (cycle_q.size() != 0) begin
        wait_edges(2000);
        $display("progress: %s: %0d windows closed, %0d results taken", name, windows_closed, results_taken);
      end
      wait_drained(4000);
      if (unknown_uses != 0)
        $display("note: %s uses %0d sine or coefficient entries that the writes did not load", name, unknown_uses);
      for (int window = first_window; window < windows_closed; window++)
        if (!window_taken.exists(window) || window_taken[window] != num_spots)
          fail($sformatf("window %0d delivered %0d results, expected %0d", window,
                         window_taken.exists(window) ? window_taken[window] : 0, num_spots));
      $display("progress: %s: %0d windows, %0d results taken, %0d model disagreements", name, windows_closed,
               results_taken, model_disagreements);
    endtask

    // Every vector pair of the model but the workload, each from a core reset
    task test_model_windows();
      string names [8] = '{"model_windows_n8", "model_windows_n9", "model_windows_n13", "model_windows_n31",
                           "model_windows_n64", "model_config", "model_extremes", "model_run_limit"};
      string only;
      timing_check = 1;
      ready_mode = 0;
      if ($value$plusargs("vectors=%s", only)) begin
        run_vectors(only);
        return;
      end
      foreach (names[index]) begin
        if (index > 0) begin
          core_reset(edge_now + 2, reset_length());
          wait_edges(20);
        end
        run_vectors(names[index]);
      end
    endtask

    task test_workload();
      longint first_steady;
      longint last_steady;
      int windows;
      int per16;
      timing_check = 1;
      ready_mode = 0;
      run_vectors("workload");
      windows = windows_closed;
      if (windows < 3 || !window_first_appear.exists(1) || !window_first_appear.exists(windows - 1))
        fail($sformatf("the workload has %0d windows, too few to measure", windows));
      else begin
        first_steady = window_first_appear[1];
        last_steady = window_first_appear[windows - 1];
        per16 = int'(((last_steady - first_steady) * 16 + (windows - 2) * num_spots - 1) / ((windows - 2) * num_spots));
        $display("FIGURE cycles_per_16_results %0d", per16);
      end
      $display("FIGURE first_result_latency_cycles %0d", max_latency);
      $display("FIGURE result_spacing_cycles %0d", max_spacing);
      if (max_latency > LATENCY_LIMIT)
        fail($sformatf("first result latency %0d is over %0d cycles", max_latency, LATENCY_LIMIT));
      if (max_spacing != SPACING || min_spacing != SPACING)
        fail($sformatf("result spacing from %0d to %0d cycles, expected exactly %0d", min_spacing, max_spacing,
                       SPACING));
    endtask

    // Runs

    task test_windows();
      int lengths [$] = '{8, 9, 31, 63, 64};
      int invalid;
      load_tables();
      start_encoder(0);
      ready_mode = 0;
      for (int extra = 0; extra < 3; extra++)
        lengths.push_back(random_range(10, 62));
      foreach (lengths[index]) begin
        int rounds = lengths[index];
        configure(rounds, random_range(0, 255), random_range(0, 700),
                  random_range(0, 3) == 0 ? 32'h0 : 32'(random_range(0, 1 << 20)),
                  32'(sext(longint'(random_word()), 21)), 1);
        if (!m_enable)
          enable_intake();
        $display("progress: window of %0d rounds, data mode %0d", rounds, index % 3);
        push_window(rounds, index % 3, index % 3);
        if (rounds == 64) begin
          // write WINDOW inside an open window, for the next one
          wait_edges(200);
          reg_write(ADDR_WINDOW, 32'd9);
          push_window(9, 0, 1);
          $display("progress: WINDOW = 9 written inside the window of 64 rounds");
        end
        wait_drained();
      end
      $display("progress: full-scale samples");
      configure(64, 1, 100, 0, 0, 1);
      push_window(64, 0, 3);
      push_window(64, 0, 3);
      wait_drained();

      // Back-to-back windows for over 2^16 cycles, so that some window straddles the wrap of the 16-bit stamp
      // counter whatever its phase.
      $display("progress: %0d windows at full rate over more than 65536 cycles", 65536 / (8 * num_spots) + 8);
      configure(8, 13, 200, 0, 0, 1);
      invalid = expected_invalid;
      for (int window = 0; window < 65536 / (8 * num_spots) + 8; window++)
        push_window(8, 0, 2);
      while (cycle_q.size() != 0) begin
        wait_edges(16384);
        $display("progress: %0d windows closed, %0d results taken", windows_closed, results_taken);
      end
      wait_drained();
      if (expected_invalid != invalid)
        fail("bench: windows over the stamp wrap have no valid position in the model");
      check_status("after the windows");
    endtask

    task test_backpressure();
      int level;
      int written;
      longint start;
      int low_bound;
      int high_bound;
      load_tables();
      start_encoder(0);
      configure(8, 5, 200, 0, 0, 1);
      enable_intake();
      allow_drops = 1;
      timing_check = 0;

      $display("progress: random res_ready, 60%%");
      ready_mode = 1;
      ready_percent = 60;
      for (int window = 0; window < 6; window++)
        push_window(8, 0, window % 3);
      wait_drained(4000);
      if (results_dropped != 0)
        fail($sformatf("%0d results dropped under light back-pressure", results_dropped));
      $display("progress: random res_ready, 20%%");
      ready_percent = 20;
      for (int window = 0; window < 3; window++)
        push_window(8, 1, 1);
      wait_drained(6000);
      if (results_dropped != 0)
        fail($sformatf("%0d results dropped with the buffer far from full", results_dropped));

      $display("progress: stall until the result buffer overflows");
      ready_mode = 2;
      for (int window = 0; window < 22; window++)
        push_window(8, 0, 2);
      wait_edges(8 * 128);
      start = edge_now;
      read_info_level(level);
      written = 0;
      foreach (write_edge_log[index])
        if (write_edge_log[index] <= start)
          written++;
      low_bound = written - results_taken - 2;
      written = 0;
      foreach (write_edge_log[index])
        if (write_edge_log[index] <= edge_now)
          written++;
      high_bound = written - results_taken + 2;
      $display("progress: INFO level %0d during the stall, between %0d and %0d expected", level, low_bound, high_bound);
      if (level < low_bound || level > high_bound)
        fail($sformatf("INFO level %0d, expected %0d to %0d", level, low_bound, high_bound));
      wait_stream();
      wait_edges(200);
      read_info_level(level);
      $display("progress: INFO level %0d with the buffer full", level);
      if (level < HELD_RESULTS - 2 || level > HELD_RESULTS)
        fail($sformatf("INFO level %0d with the buffer full, expected %0d", level, HELD_RESULTS));

      $display("progress: release res_ready");
      ready_mode = 1;
      ready_percent = 70;
      for (int window = 0; window < 3; window++)
        push_window(8, 0, 1);
      wait_drained(12000);
      $display("progress: %0d results taken, %0d dropped", results_taken, results_dropped);
      if (results_dropped == 0)
        fail("the stall dropped no result");
      read_info_level(level);
      if (level != 0)
        fail($sformatf("INFO level %0d after draining", level));
      check_status("after the overflow");
      check_status("after clearing");
    endtask

    task test_tables();
      bit [31:0] data;
      bit [13:0] undefined [$];
      int bad_windows [5] = '{0, 7, 65, 100, 127};
      int entry;
      int other;
      real nominal_period;

      $display("progress: reset values");
      check_registers();
      check_status("after reset", 0);

      $display("progress: register write and read-back");
      reg_write(ADDR_STEP, 32'hFFFF_FFFF);
      reg_write(ADDR_OFFSET, 32'hFFFF_FFFF);
      reg_write(ADDR_LOW_LIMIT, 32'hFFFF_FFFF);
      reg_write(ADDR_ZREF, 32'hFFFF_FFFF);
      reg_write(ADDR_WINDOW, 32'd64);
      for (int spot = 0; spot < num_spots; spot++)
        reg_write(ADDR_PHASE + 14'(4 * spot), 32'hFFFF_FF00 | 32'(random_word()));
      check_registers();
      reg_write(ADDR_STEP + 14'd3, 32'h0000_005A);
      reg_check(ADDR_STEP + 14'd1);
      reg_write(ADDR_WINDOW + 14'd2, 32'd8);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'h0);
      configure(17, 3, 99, 32'h1234_5678, 32'h8765_4321, 1);
      check_registers();

      $display("progress: WINDOW values out of range");
      foreach (bad_windows[index]) begin
        reg_write(ADDR_WINDOW, 32'(bad_windows[index]));
        reg_check(ADDR_WINDOW);
      end
      // judge bits 6:0 only, and ignore the unused bits
      reg_write(ADDR_WINDOW, 32'hFFFF_FF8C);
      reg_check(ADDR_WINDOW);
      reg_write(ADDR_WINDOW, 32'h0000_0080);
      reg_write(ADDR_WINDOW, 32'h0000_01C0);
      reg_check(ADDR_WINDOW);

      $display("progress: undefined addresses and INFO");
      undefined = '{14'h0020, 14'h0024, 14'h003C, 14'h0080, 14'h00FC, 14'h0400, 14'h0FFC, 14'h1400, 14'h1800,
                    14'h1FFC, 14'h2014, 14'h2018, 14'h201C, 14'h2F3C, 14'h3FF4};
      if (num_spots < 16)
        undefined.push_back(ADDR_PHASE + 14'(4 * num_spots));
      foreach (undefined[index]) begin
        reg_write(undefined[index], random_word());
        reg_check(undefined[index]);
      end
      reg_write(ADDR_INFO, 32'hFFFF_FFFF);
      check_registers();

      $display("progress: sine table");
      load_sine(1);
      for (int address = 0; address < 256; address++)
        reg_check(ADDR_SINE + 14'(4 * address));

      $display("progress: coefficient table");
      load_coefficients();
      for (int index = 0; index < 48; index++)
        check_entry(random_range(0, 16 * num_spots - 1));

      // Slow the core so that a table read outlasts the acknowledge's way back to pclk, which at the nominal clocks
      // it never does: the bridge must wait for the core's answer, not for a time.
      $display("progress: table reads with clk_core at 20 ns");
      nominal_period = core_period;
      core_period = 20.0;
      for (int index = 0; index < 32; index++) begin
        reg_check(ADDR_SINE + 14'(4 * random_range(0, 255)));
        reg_check(ADDR_COEF + 14'(32 * random_range(0, 16 * num_spots - 1) + 4 * random_range(0, 4)));
      end
      core_period = nominal_period;

      $display("progress: sine access with ENABLE high");
      enable_intake();
      reg_write(ADDR_SINE + 14'h10, 32'h0000_1111);
      reg_check(ADDR_SINE + 14'h10);
      reg_write(ADDR_SINE + 14'h3FC, 32'h0000_2222);
      reg_write(ADDR_CTRL, 32'h0);
      reg_check(ADDR_SINE + 14'h10);
      reg_check(ADDR_SINE + 14'h3FC);

      $display("progress: coefficient staging");
      // commit all five in order
      entry = 16 * random_range(0, num_spots - 1) + random_range(0, 15);
      write_entry(entry, random_entry());
      check_entry(entry);
      // refuse a lone coefficient 4 to another entry
      other = (entry + 37) % (16 * num_spots);
      reg_write(ADDR_COEF + 14'(32 * other + 16), 32'h00AB_CDEF);
      check_entry(other);
      // keep the flags of entry 8 from committing entry 9
      for (int part = 0; part < 4; part++)
        reg_write(ADDR_COEF + 14'(32 * 8 + 4 * part), random_word());
      reg_write(ADDR_COEF + 14'(32 * 9 + 16), random_word());
      check_entry(8);
      check_entry(9);
      // keep the staging register through a refused commit
      reg_write(ADDR_COEF + 14'(32 * 8 + 16), random_word());
      check_entry(8);
      // refuse a commit without coefficient 3
      for (int part = 0; part < 3; part++)
        reg_write(ADDR_COEF + 14'(32 * 20 + 4 * part), random_word());
      reg_write(ADDR_COEF + 14'(32 * 20 + 16), random_word());
      check_entry(20);
      reg_write(ADDR_COEF + 14'(32 * 20 + 12), random_word());
      reg_write(ADDR_COEF + 14'(32 * 20 + 16), random_word());
      check_entry(20);
      // clear the flags by writing another entry
      for (int part = 0; part < 4; part++)
        reg_write(ADDR_COEF + 14'(32 * 30 + 4 * part), random_word());
      reg_write(ADDR_COEF + 14'(32 * 31 + 4), random_word());
      reg_write(ADDR_COEF + 14'(32 * 30 + 16), random_word());
      check_entry(30);
      // stage out of order, then commit
      reg_write(ADDR_COEF + 14'(32 * 40 + 12), random_word());
      reg_write(ADDR_COEF + 14'(32 * 40 + 0), random_word());
      reg_write(ADDR_COEF + 14'(32 * 40 + 8), random_word());
      reg_write(ADDR_COEF + 14'(32 * 40 + 4), random_word());
      reg_write(ADDR_COEF + 14'(32 * 40 + 16), random_word());
      check_entry(40);
      // refuse a second commit without staging
      reg_write(ADDR_COEF + 14'(32 * 40 + 16), random_word());
      check_entry(40);

      test_r4();
    endtask

    // Rewrite an entry while its spot is calibrated; every height must use the whole old or the whole new entry
    task test_r4();
      int spot;
      int entry;
      int version;
      int commits;
      longint q;
      bit low;
      bit q_sat;
      bit [31:0] data;
      bit error;
      bit aborted;

      $display("progress: coefficient entry rewritten under traffic");
      load_sine(0);
      reg_write(ADDR_STEP, 32'd0);
      reg_write(ADDR_WINDOW, 32'd8);
      reg_write(ADDR_LOW_LIMIT, 32'd0);
      reg_write(ADDR_ZREF, 32'd0);
      reg_write(ADDR_OFFSET, 32'd0);
      for (int index = 0; index < num_spots; index++)
        reg_write(ADDR_PHASE + 14'(4 * index), 32'd64);
      // fix the samples, so that every spot keeps one quotient and its entry is known
      spot = random_range(1, num_spots - 2);
      normalize(8 * 12000 * reference_of(spot, 0), 8 * 4000 * reference_of(spot, 0), 0, q, low, q_sat);
      entry = 16 * spot + segment_of(q);
      r4_version[0] = random_entry();
      r4_version[1] = random_entry();
      write_entry(entry, r4_version[0]);
      r4_entry = entry;
      start_encoder(0);
      enable_intake();
      for (int window = 0; window < 64; window++)
        for (int round = 0; round < 8; round++)
          for (int index = 0; index < num_spots; index++)
            push_sample(index, 16'd12000, 16'd4000);
      version = 0;
      commits = 0;
      while (cycle_q.size() > 16 * num_spots) begin
        int closed = windows_closed;
        longint target;
        int part;
        while (windows_closed == closed)
          @(posedge clk_core);
        // sweep the commit across the next window's calibration
        target = close_edges[close_edges.size() - 1] + 8 * num_spots + (3 * commits) % 96 - 12;
        for (part = 0; part < 4; part++)
          reg_write(ADDR_COEF + 14'(32 * entry + 4 * part), {8'b0, r4_version[1 - version][24 * part +: 24]});
        while (edge_now < target)
          @(posedge clk_core);
        reg_write(ADDR_COEF + 14'(32 * entry + 16), {8'b0, r4_version[1 - version][96 +: 24]});
        version = 1 - version;
        commits++;
        // read one coefficient under traffic
        part = random_range(0, 4);
        apb_transfer(0, ADDR_COEF + 14'(32 * entry + 4 * part), '0, data, error, aborted);
        if (error || (data[23:0] != r4_version[0][24 * part +: 24] && data[23:0] != r4_version[1][24 * part +: 24]))
          fail($sformatf("coefficient %0d of entry %0d read %h under traffic, pslverr %0d", part, entry, data, error));
        // read other entries while the calibrator competes for the table
        for (int index = 0; index < 3; index++) begin
          int other = random_range(0, 16 * num_spots - 1);
          if (other != entry)
            reg_check(ADDR_COEF + 14'(32 * other + 4 * random_range(0, 4)));
        end
      end
      wait_drained();
      $display("progress: %0d commits of entry %0d (spot %0d) under traffic", commits, entry, spot);
      $display("progress: %0d results used the entry as it was at the window's close, %0d the one committed after it",
               r4_at_close, r4_after_close);
      if (r4_after_close == 0)
        fail("bench: no commit landed between a window's close and its calibration");
      r4_entry = -1;
      reg_write(ADDR_CTRL, 32'h0);
      check_entry(entry);
    endtask

    task expect_seq_err(input string where);
      wait_drained();
      if (!seq_err_seen)
        fail($sformatf("bench: %s broke no window", where));
      check_status(where);
    endtask

    task test_order();
      int closed;
      int abandoned;
      load_tables();
      start_encoder(0);
      configure(8, 7, 150, 0, 0, 1);
      enable_intake();
      ready_mode = 0;
      wait_edges(40);
      check_status("start", 1);

      $display("progress: clean window, after samples with other tags while no window is open");
      for (int index = 0; index < 3 * num_spots; index++)
        push_sample(random_range(1, 15), 16'(random_word()), 16'(random_word()));
      push_window(8, 0, 1);
      wait_drained();
      check_status("samples dropped while no window is open");

      $display("progress: order break at the first spot of round 3");
      push_broken_window(8, 3, 0, 1);
      push_window(8, 0, 1);
      expect_seq_err("break at the first spot");

      $display("progress: order break in the middle of the last round");
      push_broken_window(8, 7, num_spots / 2, num_spots / 2 + 1);
      push_window(8, 0, 1);
      expect_seq_err("break in the middle");

      $display("progress: repeated tag in round 1");
      push_broken_window(8, 1, 5, 4);
      push_window(8, 0, 1);
      expect_seq_err("repeated tag");

      $display("progress: tag 0 in place of the last spot of the last round");
      push_broken_window(8, 7, num_spots - 1, 0);
      for (int spot = 1; spot < num_spots; spot++)
        push_sample(spot, 16'(random_word()), 16'(random_word()));
      push_window(8, 0, 1);
      push_window(8, 0, 0);
      expect_seq_err("break at the last spot");

      if (num_spots < 16) begin
        $display("progress: tag %0d at or above NUM_SPOTS", num_spots);
        push_broken_window(8, 4, 3, num_spots);
        push_window(8, 0, 1);
        expect_seq_err("tag at NUM_SPOTS");
        push_broken_window(8, 7, num_spots - 1, 15);
        push_window(8, 0, 1);
        expect_seq_err("tag 15");
      end else
        $display("note: NUM_SPOTS is 16, so no tag is at or above it and that case is not run");

      // Start and break twelve windows in the 24 edges after a close, while its quotients wait in the queue. A
      // window number taken at every start would come round and mark the closed window's entries dead.
      $display("progress: 12 windows abandoned in the 24 edges after a window closes");
      closed = windows_closed;
      abandoned = windows_abandoned;
      push_window(8, 0, 1);
      for (int index = 0; index < 12; index++) begin
        push_sample(0, 16'(random_word()), 16'(random_word()));
        push_sample(random_range(2, 15), 16'(random_word()), 16'(random_word()));
      end
      push_window(8, 0, 1);
      expect_seq_err("windows abandoned after a close");
      if (windows_abandoned - abandoned != 12 || windows_closed - closed != 2)
        fail($sformatf("bench: the burst abandoned %0d windows and closed %0d, expected 12 and 2",
                       windows_abandoned - abandoned, windows_closed - closed));
      for (int window = closed; window < closed + 2; window++)
        if (!window_taken.exists(window) || window_taken[window] != num_spots)
          fail($sformatf("window %0d around the abandoned burst delivered %0d results, expected %0d", window,
                         window_taken.exists(window) ? window_taken[window] : 0, num_spots));

      $display("progress: intake disabled in the middle of a window");
      configure(16, 3, 150, 0, 0, 1);
      push_window(16, 0, 1);
      closed = windows_closed;
      wait_edges(100);
      model_abandon(0);
      intake_on = 0;
      reg_write(ADDR_CTRL, 32'h0);
      wait_stream();
      if (windows_closed != closed)
        fail("bench: the window closed before the intake was disabled");
      enable_intake();
      push_window(16, 0, 1);
      push_window(16, 0, 0);
      wait_drained();
      check_status("after disabling");
    endtask

    // Spots with chosen sums at a sine value of 1, 32767 or -32768
    bit [15:0] custom_a [16][64];
    bit [15:0] custom_b [16][64];

    function void custom_spot(input int spot, input int rounds, input longint value_a,
                              input longint value_b);
      for (int round = 0; round < rounds; round++) begin
        custom_a[spot][round] = 16'(value_a);
        custom_b[spot][round] = 16'(value_b);
      end
    endfunction

    function void push_custom(input int rounds);
      for (int round = 0; round < rounds; round++)
        for (int spot = 0; spot < num_spots; spot++)
          push_sample(spot, custom_a[spot][round], custom_b[spot][round]);
    endfunction

    // Sums A and B whose quotient needs a carry across a whole propagate group of a late divider stage: bits 11
    // to 14 of stage 7's low trial in the first six, bits 10 to 17 of stage 8's first trial in the others.
    longint carry_sums [12][2] = '{
      '{161, 12335}, '{2329, 9959}, '{74188, 101734}, '{163208, 205567}, '{90653, 111769}, '{1522, 3566},
      '{2860, 2388}, '{190798, 76251}, '{9430, 8746}, '{1099, 453}, '{1016, 3464}, '{193718, 211231}
    };

    task test_signal();
      longint q;
      bit low;
      bit q_sat;
      int entry;
      bit [119:0] extreme;
      load_tables();
      reg_write(ADDR_SINE + 14'(4 * 1), 32'h0000_0001);
      reg_write(ADDR_SINE + 14'(4 * 2), 32'h0000_7FFF);
      reg_write(ADDR_SINE + 14'(4 * 3), 32'h0000_8000);
      reg_write(ADDR_SINE + 14'(4 * 4), 32'h0000_FFFF);
      configure(8, 0, 300, 32'd1000, 0, 0);
      for (int spot = 0; spot < 6; spot++)
        reg_write(ADDR_PHASE + 14'(4 * spot), 32'd1);
      reg_write(ADDR_PHASE + 14'(4 * 6), 32'd2);
      reg_write(ADDR_PHASE + 14'(4 * 7), 32'd3);
      reg_write(ADDR_PHASE + 14'(4 * 8), 32'd4);
      reg_write(ADDR_PHASE + 14'(4 * 9), 32'd2);
      reg_write(ADDR_PHASE + 14'(4 * 10), 32'd2);
      reg_write(ADDR_PHASE + 14'(4 * 11), 32'd2);

      // set sums at LOW_LIMIT, one above, negative, |D| = 2S of both signs, |D| = 2S - 1
      custom_spot(0, 8, 75, 50);
      custom_spot(1, 8, 75, 50);
      custom_b[1][3] = 16'd51;
      custom_spot(2, 8, -400, -225);
      custom_spot(3, 8, 1875, -625);
      custom_spot(4, 8, -625, 1875);
      custom_spot(5, 8, 1875, -625);
      custom_a[5][0] = 16'd1876;
      // drive full scale with D = 0, the most negative sine value, and a sine value of -1
      custom_spot(6, 8, 32767, 32767);
      custom_spot(7, 8, -32768, 0);
      custom_spot(8, 8, -20000, -100);
      // saturate Horner on spot 9, and put sums near 2^31 on spots 10 and 11
      custom_spot(9, 8, 20000, 1000);
      custom_spot(10, 8, 4096, 4096);
      custom_spot(11, 8, 4096, 4096);
      custom_a[11][2] = 16'd4100;
      for (int spot = 12; spot < num_spots; spot++)
        custom_spot(spot, 8, random_range(100, 20000), random_range(100, 20000));

      normalize(8 * 20000 * 32767, 8 * 1000 * 32767, 0, q, low, q_sat);
      entry = 16 * 9 + segment_of(q);
      extreme = {24'h7FFFFF, 24'h7FFFFF, 24'h7FFFF0, 24'h100000, 24'h000100};
      write_entry(entry, extreme);

      start_encoder(0);
      ready_mode = 0;
      enable_intake();

      $display("progress: LOW_LIMIT 1000, ZREF 0");
      push_custom(8);
      wait_drained();
      $display("progress: ZREF 2^23");
      reg_write(ADDR_ZREF, 32'h0080_0000);
      push_custom(8);
      wait_drained();
      $display("progress: ZREF -2^31");
      reg_write(ADDR_ZREF, 32'h8000_0000);
      push_custom(8);
      wait_drained();
      $display("progress: ZREF 2^31 - 1, LOW_LIMIT 2^31");
      reg_write(ADDR_ZREF, 32'h7FFF_FFFF);
      reg_write(ADDR_LOW_LIMIT, 32'h8000_0000);
      push_custom(8);
      wait_drained();
      $display("progress: LOW_LIMIT 2^32 - 1");
      reg_write(ADDR_ZREF, 32'h0);
      reg_write(ADDR_LOW_LIMIT, 32'hFFFF_FFFF);
      push_custom(8);
      wait_drained();
      // give each spot an entry with c1 alone, so that one step of the quotient moves the height by 32
      $display("progress: LOW_LIMIT 0, sums with long carries in the divider");
      reg_write(ADDR_LOW_LIMIT, 32'h0);
      for (int spot = 0; spot < num_spots; spot++) begin
        longint sum_a = carry_sums[spot % 12][0];
        longint sum_b = carry_sums[spot % 12][1];
        reg_write(ADDR_PHASE + 14'(4 * spot), 32'd1);
        custom_spot(spot, 8, sum_a / 8, sum_b / 8);
        custom_a[spot][0] = 16'(sum_a / 8 + sum_a % 8);
        custom_b[spot][0] = 16'(sum_b / 8 + sum_b % 8);
        normalize(sum_a, sum_b, 0, q, low, q_sat);
        write_entry(16 * spot + segment_of(q), {72'h0, 24'h7FFFFF, 24'h0});
      end
      push_custom(8);
      wait_drained();

      $display("progress: random and full-scale samples");
      reg_write(ADDR_STEP, 32'd37);
      push_window(8, 0, 0);
      push_window(8, 0, 3);
      push_window(8, 0, 2);
      wait_drained();
      $display("progress: expected results with low %0d, sat %0d, invalid position %0d", expected_low, expected_sat,
               expected_invalid);
      if (expected_low < 10 || expected_sat < 10)
        fail("bench: the signal cases reached too few low or saturated results");
      check_status("after the signal cases");
    endtask

    task test_encoder();
      int targets [4] = '{0, 1, 31, 32};
      configure(16, 11, 0, 0, 32'h0000_1000, 1);
      load_tables();
      ready_mode = 0;
      enable_intake();

      $display("progress: no encoder sample since reset");
      push_window(16, 0, 1);
      wait_drained();
      if (expected_invalid != num_spots)
        fail("bench: the window without encoder samples has a valid position");

      $display("progress: regular encoder at full-scale positions, OFFSET varied");
      start_encoder(1);
      wait_edges(300);
      check_status("first encoder samples");
      for (int window = 0; window < 10; window++) begin
        reg_write(ADDR_OFFSET, 32'(random_range(0, window < 8 ? 300 : 2500)));
        push_idle(random_range(0, 31));
        push_window(16, window % 2, 1);
        wait_drained();
      end

      $display("progress: encoder gap of 17 cycles");
      enc_delay_once = 1;
      reg_write(ADDR_OFFSET, 32'd40);
      push_window(16, 0, 1);
      wait_drained();
      if (!enc_gap_seen)
        fail("bench: no encoder gap was made");
      check_status("after the gap");
      push_window(16, 0, 1);
      wait_drained();
      check_status("after a regular run");

      $display("progress: encoder stopped before the window");
      enc_stop_after = edge_now;
      reg_write(ADDR_OFFSET, 32'd0);
      wait_edges(100);
      push_window(16, 0, 1);
      wait_drained();

      $display("progress: one encoder sample with the last ADC sample, one after it");
      reg_write(ADDR_WINDOW, 32'd8);
      start_encoder(0);
      wait_edges(200);
      reg_write(ADDR_OFFSET, 32'd20);
      for (int after = 0; after < 2; after++) begin
        cycle_t item;
        longint first;
        longint last;
        longint phase;
        wait_stream();
        first = edge_now + 60;
        last = first + 8 * num_spots - 1;
        // keep the extra sample 8 cycles from the regular ones
        phase = ((last + after - enc_base) % 16 + 16) % 16;
        first += (8 - phase + 16) % 16;
        push_at(first, 8, 1);
        item = '0;
        item.enc = 1;
        {item.x, item.y, item.z} = next_encoder_sample();
        if (after == 0) begin
          item.adc = cycle_q[cycle_q.size() - 1].adc;
          item.spot = cycle_q[cycle_q.size() - 1].spot;
          item.a = cycle_q[cycle_q.size() - 1].a;
          item.b = cycle_q[cycle_q.size() - 1].b;
          cycle_q[cycle_q.size() - 1] = item;
        end else
          cycle_q.push_back(item);
        wait_drained();
        $display("progress: extra encoder sample %0d edge after the window's last sample: position %s", after,
                 last_position_valid ? "valid" : "invalid");
      end
      check_status("after the samples at the window's end");

      $display("progress: run of 255 samples, OFFSET at m = 254 and m = 255");
      reg_write(ADDR_WINDOW, 32'd16);
      start_encoder(0);
      wait_edges(256 * 16 + 100);
      planned_window(16, 32 * 254 - 5, 400);
      wait_drained();
      planned_window(16, 32 * 254, 400);
      wait_drained();
      planned_window(16, 32 * 255 - 5, 400);
      wait_drained();

      $display("progress: encoder stopped near the centroid, d = 0, 1, 31, 32");
      foreach (targets[index]) begin
        longint first = edge_now + 400;
        start_encoder(0, 8);
        enc_stop_after = first + 16 * num_spots / 2 - 100;
        planned_window(16, targets[index], 400);
        wait_drained();
      end
      $display("progress: %0d of %0d results with an invalid position", expected_invalid, results_expected);
      check_status("after the encoder cases");

      $display("progress: window closing 65,036 cycles after the encoder stopped");
      reg_write(ADDR_WINDOW, 32'd8);
      reg_write(ADDR_OFFSET, 32'd0);
      start_encoder(0);
      wait_edges(1000);
      enc_stop_after = edge_now;
      wait_edges(20);
      begin
        longint stopped = enc_last;
        longint last = stopped + 65036;
        push_at(last - (8 * num_spots - 1), 8, 1);
        wait_drained();
        if (last_position_valid)
          fail("bench: the window long after the encoder stopped has a valid position");
        check_status("after the encoder stopped");

        $display("progress: encoder resumed 65,552 cycles after its last sample, window closing 10 cycles later");
        last = stopped + 65552 + 10;
        push_at(last - (8 * num_spots - 1), 8, 1);
        while (edge_now < stopped + 65540)
          @(posedge clk_core);
        enc_stop_after = 64'h7FFF_FFFF_FFFF_FFFF;
        wait_drained();
        if (!enc_gap_seen || last_position_valid)
          fail("bench: the encoder resumed 65,552 cycles late continues its run");
        check_status("after the encoder resumed");
      end

      $display("progress: window of over 70,000 cycles with the encoder regular");
      wait_edges(16 * 256 + 100);
      foreach (gap_before[round, spot])
        gap_before[round][spot] = 0;
      gap_before[4][0] = 70000;
      push_window(8, 3, 1);
      wait_drained();
      gap_before[4][0] = 0;
      if (last_position_valid)
        fail("bench: the window of over 70,000 cycles has a valid position");
      check_status("after the long window");
    endtask

    task test_adc_gaps();
      load_tables();
      start_encoder(0);
      configure(8, 9, 250, 0, 0, 1);
      ready_mode = 0;
      enable_intake();

      $display("progress: spot 0 of the last round 100 cycles ahead of the others");
      foreach (gap_before[round, spot])
        gap_before[round][spot] = 0;
      gap_before[7][1] = 100;
      push_window(8, 3, 1);
      wait_drained();

      $display("progress: last spot 60 cycles after the others");
      gap_before[7][1] = 0;
      gap_before[7][num_spots - 1] = 60;
      push_window(8, 3, 1);
      push_window(8, 0, 1);
      wait_drained();

      $display("progress: random gaps in the last round");
      for (int window = 0; window < 4; window++) begin
        foreach (gap_before[round, spot])
          gap_before[round][spot] = round == 7 ? random_range(0, 20) : 0;
        push_window(8, 3, 2);
      end
      push_window(8, 0, 1);
      wait_drained();

      $display("progress: first half of the last round early");
      foreach (gap_before[round, spot])
        gap_before[round][spot] = 0;
      gap_before[7][num_spots / 2] = 40;
      push_window(8, 3, 1);
      wait_drained();

      $display("progress: one sample every third cycle, and random gaps everywhere");
      foreach (gap_before[round, spot])
        gap_before[round][spot] = 2;
      push_window(8, 3, 1);
      push_window(8, 2, 0);
      push_window(8, 1, 1);
      push_window(8, 0, 1);
      wait_drained();
      reg_write(ADDR_WINDOW, 32'd9);
      push_window(9, 0, 1);
      push_window(9, 2, 1);
      wait_drained();
      check_status("after the gaps");
    endtask

    function int reset_length();
      int edges = int'($ceil(4.0 * pclk_period / core_period));
      return edges > 12 ? edges : 12;
    endfunction

    // Reset the core, with rst_core_n first sampled low at edge first
    task core_reset(input longint first, input int length);
      while (reset_armed)
        @(posedge clk_core);
      if (first < edge_now + 2)
        stop_run($sformatf("bench: core reset planned for edge %0d at edge %0d", first, edge_now));
      reset_low_edge = first;
      reset_high_edge = first + length;
      reset_armed = 1;
      while (reset_armed)
        @(posedge clk_core);
    endtask

    // Pulse rst_core_n in test mode while clk_core is held, as a tester applies it
    task test_mode_reset();
      -> test_reset_pulse;
      @(test_reset_done);
      model_core_reset();
    endtask

    // Reset the core in one cycle of a coefficient 4 transfer
    task reset_in_commit(input int cycle, input int entry, inout bit [119:0] current);
      bit [119:0] fresh = random_entry();
      bit [119:0] seen;
      bit [31:0] data;
      bit error;
      bit aborted;
      int setups;
      longint first;
      for (int part = 0; part < 4; part++)
        reg_write(ADDR_COEF + 14'(32 * entry + 4 * part), {8'b0, fresh[24 * part +: 24]});
      setups = apb_setups;
      fork
        apb_transfer(1, ADDR_COEF + 14'(32 * entry + 16), {8'b0, fresh[96 +: 24]}, data, error, aborted);
        begin
          wait_setup(setups);
          first = apb_setup_edge + 2 + cycle;
          core_reset(first > edge_now + 2 ? first : edge_now + 2, reset_length());
        end
      join
      wait_edges(20);
      read_entry(entry, seen);
      if (seen != current && seen != fresh)
        fail($sformatf("core reset %0d cycles into a commit left entry %0d as %h, old %h, new %h", cycle, entry, seen,
                       current, fresh));
      if (!error && seen != fresh)
        fail($sformatf("commit without pslverr, reset %0d cycles in, did not change entry %0d", cycle, entry));
      $display("progress: reset %0d cycles into the commit: pslverr %0d, entry %s", cycle, error,
               seen == fresh ? "new" : "old");
      current = seen;
      m_coef[entry] = seen;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        int neighbour = entry ^ (1 << bit_index);
        reg_check(ADDR_COEF + 14'(32 * neighbour));
        reg_check(ADDR_COEF + 14'(32 * neighbour + 16));
      end
    endtask

    task test_reset_core();
      bit [31:0] data;
      bit error;
      bit aborted;
      int length = reset_length();
      int entry;
      longint duration;
      longint first;
      int level;
      bit [119:0] current;

      load_tables();
      start_encoder(0);
      configure(8, 3, 100, 0, 0, 1);
      ready_mode = 0;
      enable_intake();

      $display("progress: core reset of %0d cycles in mid-traffic", length);
      for (int window = 0; window < 8; window++)
        push_window(8, 0, 1);
      while (close_edges.size() < 3)
        @(posedge clk_core);
      while (edge_now < close_edges[2] + 40)
        @(posedge clk_core);
      restart_encoder = 1;
      first = edge_now + 2;
      enc_stop_after = first + length + 2 + 16;
      fork
        core_reset(first, length);
        begin
          while (edge_now < first + length + 1)
            @(posedge clk_core);
          // access APB in the first pclk cycle after the core leaves reset
          apb_transfer(1, ADDR_WINDOW, 32'd12, data, error, aborted);
          $display("progress: WINDOW write in the first cycle after the reset: pslverr %0d", error);
          if (!error)
            m_window = 12;
        end
      join
      restart_encoder = 0;
      $display("progress: core left reset at edge %0d; %0d results taken so far", reset_high_edge + 1, results_taken);
      wait_edges(20);
      cycle_q.delete();
      check_registers();
      check_status("after the core reset", 0);
      read_info_level(entry);
      if (entry != 0)
        fail($sformatf("INFO level %0d after the core reset", entry));
      $display("progress: tables after the core reset");
      for (int index = 0; index < 24; index++)
        reg_check(ADDR_SINE + 14'(4 * random_range(0, 255)));
      for (int index = 0; index < 8; index++)
        check_entry(random_range(0, 16 * num_spots - 1));

      // interpolate between the first two encoder samples after the reset
      $display("progress: window interpolating between the first two encoder samples after the reset");
      configure(8, 3, 0, 0, 0, 1);
      enable_intake();
      planned_window(8, 2, 300);
      wait_drained();
      if (!last_position_valid)
        fail("bench: the window after the reset has no valid position in the model");

      $display("progress: APB access while the core is in reset");
      start_encoder(0);
      fork
        core_reset(edge_now + 2, 120);
        begin
          wait_edges(30);
          apb_transfer(1, ADDR_SINE + 14'(4 * 7), 32'h0000_5A5A, data, error, aborted);
          if (!error)
            fail("SINE write while the core is in reset ended without pslverr");
          apb_transfer(0, ADDR_CTRL, '0, data, error, aborted);
          if (!error || data != 0)
            fail($sformatf("read while the core is in reset: pslverr %0d, data %h", error, data));
        end
      join
      wait_edges(20);
      reg_check(ADDR_SINE + 14'(4 * 7));

      $display("progress: core reset with the output stage and buffer holding results");
      start_encoder(0);
      configure(8, 5, 100, 0, 0, 1);
      enable_intake();
      ready_mode = 2;
      for (int window = 0; window < 3; window++)
        push_window(8, 0, 1);
      wait_stream();
      wait_edges(120);
      read_info_level(level);
      $display("progress: INFO level %0d before the reset", level);
      if (level < 3 * num_spots - 2)
        fail($sformatf("INFO level %0d with %0d results held", level, 3 * num_spots));
      core_reset(edge_now + 2, length);
      ready_mode = 0;
      wait_edges(200);
      read_info_level(level);
      if (level != 0)
        fail($sformatf("INFO level %0d after a core reset with results held", level));

      $display("progress: core reset in each cycle of a ZREF write");
      for (int cycle = 0; cycle <= 24; cycle++) begin
        int setups = apb_setups;
        longint first;
        fork
          apb_transfer(1, ADDR_ZREF, 32'h0012_3456, data, error, aborted);
          begin
            wait_setup(setups);
            first = apb_setup_edge + 2 + cycle;
            core_reset(first > edge_now + 2 ? first : edge_now + 2, length);
          end
        join
        wait_edges(20);
        // a write done before the reset is cleared by it, and one dropped never lands
        reg_check(ADDR_ZREF);
      end

      $display("progress: core reset in each cycle of a coefficient commit");
      entry = 16 * random_range(0, num_spots - 1) + random_range(0, 15);
      read_entry(entry, current);
      for (int part = 0; part < 4; part++)
        reg_write(ADDR_COEF + 14'(32 * entry + 4 * part), random_word());
      reg_write(ADDR_COEF + 14'(32 * entry + 16), random_word());
      duration = apb_end_edge - apb_setup_edge;
      current = m_coef[entry];
      $display("progress: a commit transfer takes %0d core cycles", duration);
      for (int cycle = 0; cycle <= duration + 2; cycle++)
        reset_in_commit(cycle, entry, current);

      // Hold clk_core from the first edge after a write is acknowledged, when the request synchronizer still
      // shows the request, and pulse the reset in test mode with results held in the output stage.
      $display("progress: core reset in test mode with clk_core held, results held and a write just acknowledged");
      enc_stop_after = edge_now;
      configure(8, 5, 100, 0, 0, 1);
      enable_intake();
      ready_mode = 2;
      push_window(8, 0, 1);
      push_window(8, 0, 1);
      wait_stream();
      wait_edges(120);
      fork
        reg_write(ADDR_STEP, 32'h0000_00A5);
        begin
          @(posedge apb_pready);
          @(posedge clk_core);
          core_clock_held = 1;
        end
      join
      test_mode_reset();
      $display("progress: test-mode reset at edge %0d", edge_now);
      core_clock_held = 0;
      ready_mode = 0;
      wait_edges(100);
      check_registers();
      read_info_level(level);
      if (level != 0)
        fail($sformatf("INFO level %0d after a test-mode reset with results held", level));

      $display("progress: traffic after the resets");
      start_encoder(0);
      configure(8, 5, 100, 0, 0, 1);
      enable_intake();
      push_window(8, 0, 1);
      push_window(8, 1, 0);
      wait_drained();
      check_status("end");
    endtask

    // Returns within 0.1 ns of the next setup phase, ahead of any clock edge
    task wait_setup(input int previous);
      while (apb_setups == previous)
        #(0.1);
    endtask

    task pulse_presetn(input real delay);
      presetn_delay = delay;
      -> presetn_pulse;
      @(presetn_released);
    endtask

    task test_reset_apb();
      bit [31:0] data;
      bit error;
      bit aborted;
      int entry;
      int taken;
      int count;
      longint duration;
      int setups;
      bit [31:0] cut_data;
      bit cut_error;
      bit cut;
      bit [119:0] old_value;
      bit [119:0] fresh;
      bit [119:0] seen;

      load_tables();
      start_encoder(0);
      configure(8, 3, 100, 0, 0, 1);
      ready_mode = 0;
      enable_intake();
      traffic_data_mode = 1;
      traffic_on = 1;
      fork
        traffic();
      join_none

      // signal data keeps the quotient below one, so segments 4 to 11 are free for these writes
      entry = 4;
      write_entry(entry, random_entry());
      duration = apb_end_pedge - apb_setup_pedge;
      $display("progress: a coefficient write takes %0d pclk cycles", duration);
      taken = results_taken;
      count = 0;
      for (int cycle = 0; cycle <= duration + 1; cycle++)
        for (int kind = 0; kind < 2; kind++) begin
          entry = 16 * (count % num_spots) + 4 + (count / num_spots) % 8;
          count++;
          old_value = m_coef[entry];
          fresh = random_entry();
          for (int part = 0; part < 4; part++)
            reg_write(ADDR_COEF + 14'(32 * entry + 4 * part), {8'b0, fresh[24 * part +: 24]});
          setups = apb_setups;
          fork
            if (kind == 0)
              apb_transfer(1, ADDR_COEF + 14'(32 * entry + 16), {8'b0, fresh[96 +: 24]}, cut_data, cut_error, cut);
            else
              apb_transfer(0, ADDR_COEF + 14'(32 * entry + 8), '0, cut_data, cut_error, cut);
            begin
              wait_setup(setups);
              repeat (cycle)
                @(posedge pclk);
              pulse_presetn(kind == 0 ? 0.5 : 9.7);
            end
          join
          // start the next transfer in the first cycle after presetn
          apb_transfer(0, ADDR_CTRL, '0, data, error, aborted, 1);
          if (error || aborted || data != 32'h1)
            fail($sformatf("first transfer after presetn: pslverr %0d, cut %0d, CTRL %h", error, aborted, data));
          read_entry(entry, seen);
          if (kind == 0) begin
            if (seen != old_value && seen != fresh)
              fail($sformatf("presetn %0d cycles into a commit left entry %0d as %h, old %h, new %h", cycle, entry,
                             seen, old_value, fresh));
            if (cycle == 0 && seen != old_value)
              fail($sformatf("commit cut by presetn before its setup phase was sampled changed entry %0d", entry));
            if (!cut && !cut_error && seen != fresh)
              fail($sformatf("commit completed before presetn but entry %0d is old", entry));
            if (!cut && cut_error)
              fail($sformatf("commit completed before presetn with pslverr"));
          end else if (seen != old_value)
            fail($sformatf("presetn in a read changed entry %0d", entry));
          m_coef[entry] = seen;
          stage_entry = -1;
          stage_flags = 0;
          $display("progress: presetn %0d pclk cycles into a %s: cut %0d, entry %s", cycle,
                   kind == 0 ? "commit" : "read", cut, seen == fresh ? "new" : "old");
        end
      traffic_on = 0;
      wait_drained();
      $display("progress: %0d results delivered during the presetn pulses", results_taken - taken);
      if (results_taken - taken < 4 * num_spots)
        fail("results stopped while presetn was pulsed");
      check_registers();
      check_status("after the APB resets");
    endtask

    task test_reset_both();
      bit [31:0] data;
      bit error;
      bit aborted;
      int level;
      longint first;
      load_tables();
      start_encoder(0);
      configure(random_range(8, 12), random_range(0, 255), random_range(0, 500), 32'(random_range(0, 1 << 16)), 0, 1);
      ready_mode = 1;
      ready_percent = 70;
      timing_check = 0;
      enable_intake();
      traffic_gap_mode = 1;
      traffic_data_mode = 2;
      traffic_on = 1;
      fork
        traffic();
      join_none
      fork
        begin
          while (traffic_on) begin
            bit [13:0] address = random_range(0, 1) ? ADDR_COEF + 14'(4 * random_range(0, 1023))
                                                    : 14'(4 * random_range(0, 7));
            apb_transfer(0, address, '0, data, error, aborted);
          end
        end
      join_none
      wait_edges(random_range(400, 1500));

      $display("progress: both resets together at edge %0d", edge_now + 2);
      first = edge_now + 2;
      fork
        core_reset(first, reset_length());
        begin
          while (edge_now < first - 1)
            @(posedge clk_core);
          pulse_presetn(0.0);
        end
      join
      traffic_on = 0;
      wait_edges(10);
      cycle_q.delete();
      while (apb_busy)
        @(posedge pclk);
      ready_mode = 0;
      timing_check = 1;
      check_registers();
      read_info_level(level);
      if (level != 0)
        fail($sformatf("INFO level %0d after both resets", level));

      $display("progress: full windows after the resets");
      configure(random_range(8, 64), random_range(0, 255), random_range(0, 300), 0, 32'(random_range(0, 1 << 12)), 1);
      enable_intake();
      push_window(m_window, 0, 1);
      push_window(m_window, 2, 0);
      wait_drained(3000);
      check_status("after both resets");
    endtask

    // Run control

    task run();
      bit [31:0] data;
      bit error;
      bit aborted;
      #(0.1);
      rng ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
      repeat (8)
        void'(random_word());
      $display("progress: run %s, seed %0d, clk_core %.3f ns, pclk %.1f ns", test_name, seed, core_period, pclk_period);
      reset_mirror();
      foreach (m_sine_known[address])
        m_sine_known[address] = 0;
      foreach (m_coef_known[entry])
        m_coef_known[entry] = 0;

      // wait for the resets from time 0
      while (reset_armed)
        @(posedge clk_core);
      wait_edges(4);

      apb_transfer(0, ADDR_INFO, '0, data, error, aborted);
      if (error || aborted)
        stop_run("INFO read after reset failed");
      num_spots = int'(data[4:0]);
      $display("progress: NUM_SPOTS %0d, INFO %h", num_spots, data);
      if (num_spots < 12 || num_spots > 16)
        stop_run($sformatf("INFO gives NUM_SPOTS %0d, outside 12 to 16", num_spots));
      if (data[24:16] != 0)
        fail($sformatf("INFO level %0d after reset", data[24:16]));

      case (test_name)
        "workload":      test_workload();
        "model_windows": test_model_windows();
        "windows":       test_windows();
        "backpressure":  test_backpressure();
        "tables":        test_tables();
        "order":         test_order();
        "signal":        test_signal();
        "encoder":       test_encoder();
        "adc_gaps":      test_adc_gaps();
        "reset_core":    test_reset_core();
        "reset_apb":     test_reset_apb();
        "reset_both":    test_reset_both();
        default:         stop_run($sformatf("unknown test %s", test_name));
      endcase

      wait_drained();
      wait_edges(200);
      if (expect_q.size() != 0)
        fail($sformatf("%0d results still expected at the end", expect_q.size()));
      if (unknown_uses != 0 && !use_vectors)
        fail($sformatf("bench: %0d sine or coefficient entries used before they were loaded", unknown_uses));
      $display("progress: %0d windows closed, %0d abandoned, %0d results taken, %0d dropped", windows_closed,
               windows_abandoned, results_taken, results_dropped);
      $display("FIGURE cycles %0d", edge_now);
      if (error_count != 0)
        $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      else
        $display("BENCH PASS");
      $finish;
    endtask

  endclass

  Bench bench = new;

  always @(posedge clk_core) begin
    bench.clock_edge();
    rst_core_n <= next_rst_core_n;
    adc_valid <= next_adc_valid;
    adc_spot <= next_adc_spot;
    adc_sample_a <= next_adc_a;
    adc_sample_b <= next_adc_b;
    enc_valid <= next_enc_valid;
    enc_x <= next_enc_x;
    enc_y <= next_enc_y;
    enc_z <= next_enc_z;
    res_ready <= next_res_ready;
  end

  // APB master; a transfer is dropped when presetn falls, as the master shares that reset
  initial begin : apb_master
    int waits;
    forever begin
      @(apb_request);
      apb_response_data = '0;
      apb_response_error = 0;
      apb_response_aborted = 0;
      if (!apb_request_now) begin
        @(posedge pclk);
        while (!presetn)
          @(posedge pclk);
      end
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_data;
      apb_setup_edge = edge_now;
      apb_setup_pedge = pedge_now;
      apb_setups++;
      @(posedge pclk or negedge presetn);
      if (presetn) begin
        apb_penable <= 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk or negedge presetn);
          if (!presetn || apb_pready === 1'b1)
            break;
          waits++;
          if (waits > 400) begin
            apb_hung = 1;
            break;
          end
        end
      end
      if (!presetn)
        apb_response_aborted = 1;
      else begin
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_end_edge = edge_now;
      apb_end_pedge = pedge_now;
      -> apb_done;
    end
  end

  // Check that the bridge gives no response while presetn is low
  always @(posedge pclk)
    if (pedge_now > 8 && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      bench.fail($sformatf("apb_pready %b, apb_pslverr %b while presetn is low", apb_pready, apb_pslverr));

  // presetn from time 0, then pulses of three pclk cycles on request
  initial begin : apb_reset
    presetn = 1'b0;
    #(5.0 * pclk_period);
    presetn = 1'b1;
    forever begin
      @(presetn_pulse);
      #(presetn_delay);
      presetn = 1'b0;
      #(3.0 * pclk_period);
      presetn = 1'b1;
      -> presetn_released;
    end
  end

  // Core reset in test mode, a few ns long, while clk_core is held low
  initial begin : core_test_reset
    forever begin
      @(test_reset_pulse);
      scan_mode = 1'b1;
      #(1.0);
      rst_core_n = 1'b0;
      #(2.0);
      rst_core_n = 1'b1;
      #(1.0);
      scan_mode = 1'b0;
      -> test_reset_done;
    end
  end

  initial begin
    #(5_000_000.0);
    $display("BENCH FAIL: watchdog at %0d core cycles, %0d results taken", edge_now, bench.results_taken);
    $finish;
  end

  initial
    bench.run();

endmodule
