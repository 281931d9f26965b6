// ECC unit test: every single and double error of both codeword uses, checked against the model.
module ecc_tb;

  localparam int VECTORS_MAX = 256;

  // vector fields, one codeword per line
  logic [383:0] vectors [VECTORS_MAX];
  int           vector_count;
  int           checks;
  int           failures;

  // header use: payload in two codewords of one SRAM word
  logic [113:0] payload;
  logic [127:0] header_word;
  logic [127:0] header_read;
  logic [113:0] header_payload_out;
  logic [1:0]   header_corr;
  logic [1:0]   header_uncorr;

  wfq_ecc_enc u_header_enc_high (.data(payload[113:57]), .code(header_word[127:64]));
  wfq_ecc_enc u_header_enc_low (.data(payload[56:0]), .code(header_word[63:0]));
  wfq_ecc_dec u_header_dec_high (
    .code(header_read[127:64]),
    .data(header_payload_out[113:57]),
    .err_corr(header_corr[1]),
    .err_uncorr(header_uncorr[1])
  );
  wfq_ecc_dec u_header_dec_low (
    .code(header_read[63:0]),
    .data(header_payload_out[56:0]),
    .err_corr(header_corr[0]),
    .err_uncorr(header_uncorr[0])
  );

  // function-state use: {9'd0, recip, last_tag}
  logic [31:0] last_tag;
  logic [15:0] recip;
  logic [63:0] state_word;
  logic [63:0] state_read;
  logic [56:0] state_data_out;
  logic        state_corr;
  logic        state_uncorr;

  wfq_ecc_enc u_state_enc (.data({9'd0, recip, last_tag}), .code(state_word));
  wfq_ecc_dec u_state_dec (
    .code(state_read),
    .data(state_data_out),
    .err_corr(state_corr),
    .err_uncorr(state_uncorr)
  );

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 10) $display("ecc_tb: FAIL %s", what);
    end
  endtask

  // header word read back with the given error mask
  task automatic read_header(input logic [127:0] error_mask);
    header_read = header_word ^ error_mask;
    #1;
  endtask

  task automatic read_state(input logic [63:0] error_mask);
    state_read = state_word ^ error_mask;
    #1;
  endtask

  // model decode of a bad word against the decoder
  task automatic compare_decode(input logic [63:0] word, input logic [63:0] expected, input int half, input string what);
    logic [56:0] data_out;
    logic        corr;
    logic        uncorr;
    if (half == 2) begin
      read_state(word ^ state_word);
      data_out = state_data_out;
      corr = state_corr;
      uncorr = state_uncorr;
    end else if (half == 1) begin
      read_header({word ^ header_word[127:64], 64'd0});
      data_out = header_payload_out[113:57];
      corr = header_corr[1];
      uncorr = header_uncorr[1];
    end else begin
      read_header({64'd0, word ^ header_word[63:0]});
      data_out = header_payload_out[56:0];
      corr = header_corr[0];
      uncorr = header_uncorr[0];
    end
    expect_true({corr, uncorr, data_out} == {expected[63:62], expected[56:0]}, what);
  endtask

  // every single, double and cross-codeword error of one header word
  task automatic sweep_header(input logic [113:0] expected, input bit with_cross);
    read_header('0);
    expect_true(header_payload_out == expected && header_corr == 2'b00 && header_uncorr == 2'b00, "header clean");
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 64; i++) begin
        read_header(128'd1 << (64 * half + i));
        expect_true(header_payload_out == expected && header_corr == 2'(1 << half) && header_uncorr == 2'b00,
                    $sformatf("header single error at %0d", 64 * half + i));
        for (int j = i + 1; j < 64; j++) begin
          read_header((128'd1 << (64 * half + i)) | (128'd1 << (64 * half + j)));
          expect_true(header_uncorr == 2'(1 << half) && header_corr == 2'b00,
                      $sformatf("header double error at %0d,%0d", 64 * half + i, 64 * half + j));
        end
      end
    end
    if (with_cross) begin
      for (int i = 0; i < 64; i++) begin
        for (int j = 64; j < 128; j++) begin
          read_header((128'd1 << i) | (128'd1 << j));
          expect_true(header_payload_out == expected && header_corr == 2'b11 && header_uncorr == 2'b00,
                      $sformatf("header error in each codeword at %0d,%0d", i, j));
        end
      end
    end
  endtask

  task automatic sweep_state(input logic [56:0] expected);
    read_state('0);
    expect_true(state_data_out == expected && !state_corr && !state_uncorr, "state clean");
    for (int i = 0; i < 64; i++) begin
      read_state(64'd1 << i);
      expect_true(state_data_out == expected && state_corr && !state_uncorr, $sformatf("state single error at %0d", i));
      for (int j = i + 1; j < 64; j++) begin
        read_state((64'd1 << i) | (64'd1 << j));
        expect_true(state_uncorr && !state_corr, $sformatf("state double error at %0d,%0d", i, j));
      end
    end
  endtask

  initial begin
    string   path;
    int      header_count;
    int      state_count;
    logic [383:0] line_high;
    logic [383:0] line_low;
    logic [383:0] line;

    checks = 0;
    failures = 0;
    header_read = '0;
    state_read = '0;
    if (!$value$plusargs("vectors=%s", path)) path = "build/ecc/vectors.hex";
    // unused lines keep use 15
    for (int n = 0; n < VECTORS_MAX; n++) vectors[n] = '1;
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < VECTORS_MAX && vectors[vector_count][383:380] != 4'hf) vector_count++;
    if (vector_count == 0) $fatal(1, "ecc_tb: no vectors in %s", path);

    // header use, two lines per payload
    header_count = 0;
    state_count = 0;
    for (int n = 0; n < vector_count; n++) begin
      line = vectors[n];
      if (line[383:380] == 4'd0) begin
        line_high = line;
        line_low = vectors[n + 1];
        payload = {line_high[376:320], line_low[376:320]};
        #1;
        expect_true(line_low[383:380] == 4'd1, "header vector pair");
        expect_true(header_word == {line_high[319:256], line_low[319:256]}, $sformatf("header encode %0d", header_count));
        compare_decode(line_high[255:192], line_high[127:64], 1, "header single error against model");
        compare_decode(line_high[191:128], line_high[63:0], 1, "header double error against model");
        compare_decode(line_low[255:192], line_low[127:64], 0, "header single error against model");
        compare_decode(line_low[191:128], line_low[63:0], 0, "header double error against model");
        sweep_header(payload, header_count < 2);
        header_count++;
      end else if (line[383:380] == 4'd2) begin
        expect_true(line[376:368] == 9'd0, "state vector has zero top bits");
        {recip, last_tag} = line[367:320];
        #1;
        expect_true(state_word == line[319:256], $sformatf("state encode %0d", state_count));
        compare_decode(line[255:192], line[127:64], 2, "state single error against model");
        compare_decode(line[191:128], line[63:0], 2, "state double error against model");
        sweep_state(line[376:320]);
        state_count++;
      end
    end

    $display("ecc_tb: %0d header words, %0d state words, %0d checks, %0d failures", header_count, state_count, checks, failures);
    if (header_count == 0 || state_count == 0 || failures != 0) $fatal(1, "ecc_tb: FAIL");
    $display("ecc_tb: PASS");
    $finish;
  end

endmodule
