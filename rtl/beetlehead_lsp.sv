// Beetlehead-LSP height processor

module beetlehead_lsp #(
    parameter int NUM_SPOTS = 12
) (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        adc_valid,
    input  logic [3:0]  adc_spot,
    input  logic [15:0] adc_sample_a,
    input  logic [15:0] adc_sample_b,

    input  logic        enc_valid,
    input  logic [31:0] enc_x,
    input  logic [31:0] enc_y,
    input  logic [31:0] enc_z,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [95:0] res_data,

    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [13:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic                   rst_n;
    logic                   apb_rst_n;

    logic                   access_valid;
    logic                   access_write;
    logic [13:2]            access_address;
    logic [31:0]            access_write_data;
    logic                   access_done;
    logic [31:0]            access_read_data;
    logic                   access_error;

    logic                   enable;
    logic [6:0]             window_length;
    logic [7:0]             step;
    logic [NUM_SPOTS*8-1:0] phase;
    logic [11:0]            offset;
    logic [31:0]            low_limit;
    logic [31:0]            zref;
    logic                   sequence_error;
    logic                   overflow;
    logic                   enc_gap;
    logic [8:0]             level;

    logic                   sine_read;
    logic [7:0]             sine_address;
    logic                   sine_enable;
    logic                   sine_write;
    logic [7:0]             sine_memory_address;
    logic [15:0]            sine_write_data;
    logic [15:0]            sine_data;

    logic                   coef_read;
    logic [7:0]             coef_address;
    logic                   coef_enable;
    logic                   coef_write;
    logic [7:0]             coef_memory_address;
    logic [127:0]           coef_write_data;
    logic [127:0]           coef_data;

    logic                   window_start;
    logic                   window_close;
    logic [2:0]             window_number;
    logic [7:0]             window_live;
    logic                   sample_valid;
    logic                   sample_first;
    logic                   sample_last;
    logic [3:0]             sample_spot;
    logic [2:0]             sample_window;
    logic [15:0]            sample_a;
    logic [15:0]            sample_b;
    logic [15:0]            sample_reference;

    logic                   sum_valid;
    logic [3:0]             sum_spot;
    logic [2:0]             sum_window;
    logic [37:0]            sum_a;
    logic [37:0]            sum_b;

    logic                   quotient_valid;
    logic [3:0]             quotient_spot;
    logic [2:0]             quotient_window;
    logic [19:0]            quotient;
    logic                   quotient_low;
    logic                   quotient_sat;

    logic                   head_valid;
    logic [3:0]             head_spot;
    logic [2:0]             head_window;
    logic [19:0]            head_quotient;
    logic                   head_low;
    logic                   head_sat;
    logic                   pop;

    logic                   result_valid;
    logic [3:0]             result_spot;
    logic [23:0]            result_height;
    logic                   result_low;
    logic                   result_sat;

    logic                   delay_enable;
    logic                   delay_write;
    logic [7:0]             delay_address;
    logic [95:0]            delay_write_data;
    logic [95:0]            delay_read_data;
    logic [31:0]            position_x;
    logic [31:0]            position_y;
    logic [31:0]            position_z;
    logic                   position_invalid;

    logic                   result_memory_enable;
    logic                   result_memory_write;
    logic [7:0]             result_memory_address;
    logic [95:0]            result_memory_write_data;
    logic [95:0]            result_memory_read_data;

    // Synchronize the resets
    lsp_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_n)
    );

    lsp_reset_sync #(
        .ASYNC_ASSERT (1'b1)
    ) u_apb_reset (
        .clk         (pclk),
        .reset_in_n  (presetn),
        .scan_mode   (scan_mode),
        .reset_out_n (apb_rst_n)
    );

    // Configuration access
    lsp_apb_bridge u_apb_bridge (
        .pclk              (pclk),
        .apb_rst_n         (apb_rst_n),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .clk               (clk_core),
        .rst_n             (rst_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .access_error      (access_error)
    );

    lsp_registers #(
        .NUM_SPOTS (NUM_SPOTS)
    ) u_registers (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .test_enable         (scan_en),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_write_data   (access_write_data),
        .access_done         (access_done),
        .access_read_data    (access_read_data),
        .access_error        (access_error),
        .enable              (enable),
        .window_length       (window_length),
        .step                (step),
        .phase               (phase),
        .offset              (offset),
        .low_limit           (low_limit),
        .zref                (zref),
        .sequence_error      (sequence_error),
        .overflow            (overflow),
        .enc_gap             (enc_gap),
        .level               (level),
        .sine_read           (sine_read),
        .sine_address        (sine_address),
        .sine_enable         (sine_enable),
        .sine_write          (sine_write),
        .sine_memory_address (sine_memory_address),
        .sine_write_data     (sine_write_data),
        .sine_read_data      (sine_data),
        .coef_read           (coef_read),
        .coef_address        (coef_address),
        .coef_enable         (coef_enable),
        .coef_write          (coef_write),
        .coef_memory_address (coef_memory_address),
        .coef_write_data     (coef_write_data),
        .coef_data           (coef_data)
    );

    // Sample path
    lsp_intake #(
        .NUM_SPOTS (NUM_SPOTS)
    ) u_intake (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .enable           (enable),
        .window_length    (window_length),
        .step             (step),
        .phase            (phase),
        .adc_valid        (adc_valid),
        .adc_spot         (adc_spot),
        .adc_sample_a     (adc_sample_a),
        .adc_sample_b     (adc_sample_b),
        .sine_read        (sine_read),
        .sine_address     (sine_address),
        .sine_data        (sine_data),
        .sequence_error   (sequence_error),
        .window_start     (window_start),
        .window_close     (window_close),
        .window_number    (window_number),
        .window_live      (window_live),
        .sample_valid     (sample_valid),
        .sample_first     (sample_first),
        .sample_last      (sample_last),
        .sample_spot      (sample_spot),
        .sample_window    (sample_window),
        .sample_a         (sample_a),
        .sample_b         (sample_b),
        .sample_reference (sample_reference)
    );

    lsp_sram_256x16 u_sine (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (sine_enable),
        .write       (sine_write),
        .address     (sine_memory_address),
        .write_data  (sine_write_data),
        .read_data   (sine_data)
    );

    lsp_demodulator #(
        .NUM_SPOTS (NUM_SPOTS)
    ) u_demodulator (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .sample_valid     (sample_valid),
        .sample_first     (sample_first),
        .sample_last      (sample_last),
        .sample_spot      (sample_spot),
        .sample_window    (sample_window),
        .sample_a         (sample_a),
        .sample_b         (sample_b),
        .sample_reference (sample_reference),
        .sum_valid        (sum_valid),
        .sum_spot         (sum_spot),
        .sum_window       (sum_window),
        .sum_a            (sum_a),
        .sum_b            (sum_b)
    );

    lsp_normalizer u_normalizer (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .test_enable     (scan_en),
        .low_limit       (low_limit),
        .sum_valid       (sum_valid),
        .sum_spot        (sum_spot),
        .sum_window      (sum_window),
        .sum_a           (sum_a),
        .sum_b           (sum_b),
        .quotient_valid  (quotient_valid),
        .quotient_spot   (quotient_spot),
        .quotient_window (quotient_window),
        .quotient        (quotient),
        .quotient_low    (quotient_low),
        .quotient_sat    (quotient_sat)
    );

    lsp_spot_queue u_spot_queue (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .test_enable     (scan_en),
        .quotient_valid  (quotient_valid),
        .quotient_spot   (quotient_spot),
        .quotient_window (quotient_window),
        .quotient        (quotient),
        .quotient_low    (quotient_low),
        .quotient_sat    (quotient_sat),
        .window_live     (window_live),
        .pop             (pop),
        .head_valid      (head_valid),
        .head_spot       (head_spot),
        .head_window     (head_window),
        .head_quotient   (head_quotient),
        .head_low        (head_low),
        .head_sat        (head_sat)
    );

    // Calibration
    lsp_calibrator #(
        .NUM_SPOTS (NUM_SPOTS)
    ) u_calibrator (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .window_close  (window_close),
        .window_number (window_number),
        .head_valid    (head_valid),
        .head_spot     (head_spot),
        .head_window   (head_window),
        .head_quotient (head_quotient),
        .head_low      (head_low),
        .head_sat      (head_sat),
        .pop           (pop),
        .coef_read     (coef_read),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .result_valid  (result_valid),
        .result_spot   (result_spot),
        .result_height (result_height),
        .result_low    (result_low),
        .result_sat    (result_sat)
    );

    lsp_sram_256x64 u_coef0 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (coef_enable),
        .write       (coef_write),
        .address     (coef_memory_address),
        .write_data  (coef_write_data[63:0]),
        .read_data   (coef_data[63:0])
    );

    lsp_sram_256x64 u_coef1 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (coef_enable),
        .write       (coef_write),
        .address     (coef_memory_address),
        .write_data  (coef_write_data[127:64]),
        .read_data   (coef_data[127:64])
    );

    // Stage position
    lsp_position u_position (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .test_enable       (scan_en),
        .enc_valid         (enc_valid),
        .enc_x             (enc_x),
        .enc_y             (enc_y),
        .enc_z             (enc_z),
        .window_start      (window_start),
        .window_close      (window_close),
        .offset            (offset),
        .memory_enable     (delay_enable),
        .memory_write      (delay_write),
        .memory_address    (delay_address),
        .memory_write_data (delay_write_data),
        .memory_read_data  (delay_read_data),
        .position_x        (position_x),
        .position_y        (position_y),
        .position_z        (position_z),
        .position_invalid  (position_invalid),
        .enc_gap           (enc_gap)
    );

    lsp_sram_256x48 u_delay0 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (delay_enable),
        .write       (delay_write),
        .address     (delay_address),
        .write_data  (delay_write_data[47:0]),
        .read_data   (delay_read_data[47:0])
    );

    lsp_sram_256x48 u_delay1 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (delay_enable),
        .write       (delay_write),
        .address     (delay_address),
        .write_data  (delay_write_data[95:48]),
        .read_data   (delay_read_data[95:48])
    );

    // Result output
    lsp_result_buffer u_result_buffer (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .test_enable       (scan_en),
        .result_valid      (result_valid),
        .result_spot       (result_spot),
        .result_height     (result_height),
        .result_low        (result_low),
        .result_sat        (result_sat),
        .position_x        (position_x),
        .position_y        (position_y),
        .position_z        (position_z),
        .position_invalid  (position_invalid),
        .zref              (zref),
        .memory_enable     (result_memory_enable),
        .memory_write      (result_memory_write),
        .memory_address    (result_memory_address),
        .memory_write_data (result_memory_write_data),
        .memory_read_data  (result_memory_read_data),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .res_ready         (res_ready),
        .overflow          (overflow),
        .level             (level)
    );

    lsp_sram_256x48 u_result0 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (result_memory_enable),
        .write       (result_memory_write),
        .address     (result_memory_address),
        .write_data  (result_memory_write_data[47:0]),
        .read_data   (result_memory_read_data[47:0])
    );

    lsp_sram_256x48 u_result1 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (result_memory_enable),
        .write       (result_memory_write),
        .address     (result_memory_address),
        .write_data  (result_memory_write_data[95:48]),
        .read_data   (result_memory_read_data[95:48])
    );

    // Leave the scan chains to the flow
    assign scan_out = 8'd0;

endmodule
