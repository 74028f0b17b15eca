// Firmware port of the tap memories, served in the schedule's slots or at once when idle.
module canceller_firmware #(
  parameter int LANES = lacework_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window,
  input  logic fw_valid,
  input  logic fw_write,
  input  logic [2:0] fw_lane,
  input  logic [5:0] fw_tap,
  input  logic [53:0] fw_wdata,
  input  logic fw_inject,
  input  logic [5:0] fw_inject_bit,
  input  logic fw_inject_second,
  input  logic [5:0] fw_inject_second_bit,
  input  logic [LANES*61-1:0] tap_words,
  output logic [LANES-1:0] lane_read,
  output logic [LANES-1:0] lane_write,
  output logic [5:0] tap,
  output logic [4:0] buffered,       // tap is buffered tap j
  output logic [63:0] code,
  output logic [53:0] data,
  output logic stored_corrected,     // the word written decodes as corrected
  output logic stored_uncorrectable, // the word written decodes as uncorrectable
  output logic fw_ready,
  output logic fw_error,
  output logic [53:0] fw_rdata
);

  logic [1:0] seen;                  // cycles of the request: fields, then code registered
  logic grant;
  logic busy;
  logic [4:0] read_stage;            // read, macro output, lane register, word, syndrome
  logic request_write;
  logic [2:0] request_lane;
  logic request_inject;
  logic [5:0] request_inject_bit;
  logic request_inject_second;
  logic [5:0] request_inject_second_bit;
  logic [LANES-1:0] lane_selected;
  logic [60:0] encoded;
  logic [60:0] read_word;
  logic [53:0] read_data;
  logic read_uncorrectable;

  // REQUEST
  // The request is held until fw_ready, so its fields and code word are
  // registered ahead of the grant.
  always_ff @(posedge clk) begin
    request_write <= fw_write;
    request_lane <= fw_lane;
    tap <= fw_tap;
    data <= fw_wdata;
    request_inject <= fw_inject && (fw_inject_bit < 6'd61);
    request_inject_bit <= fw_inject_bit;
    request_inject_second <= fw_inject && fw_inject_second && (fw_inject_second_bit < 6'd61)
                             && (fw_inject_second_bit != fw_inject_bit);
    request_inject_second_bit <= fw_inject_second_bit;
    for (int l = 0; l < LANES; l++) begin
      lane_selected[l] <= (request_lane == 3'(l));
    end
    for (int j = 0; j < 5; j++) begin
      buffered[j] <= (tap == 6'(j));
    end
  end

  tap_secded_encode u_encode (
    .data(data),
    .code(encoded)
  );

  // Bits 63 to 61 lie outside the code and are always written as zero, so
  // an injection there changes nothing. A second bit equal to the first is
  // flipped once. Two different bits make a word that decodes as
  // uncorrectable, whichever they are.
  always_ff @(posedge clk) begin
    code <= {3'b000, encoded ^ (request_inject ? (61'd1 << request_inject_bit) : 61'd0)
                             ^ (request_inject_second ? (61'd1 << request_inject_second_bit) : 61'd0)};
    stored_corrected <= request_inject ^ request_inject_second;
    stored_uncorrectable <= request_inject && request_inject_second;
  end

  // GRANT
  assign busy = (read_stage != 5'd0) || fw_ready;
  // A request is held until fw_ready, so two cycles seen are enough
  assign grant = (seen == 2'd2) && !busy && window;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_read[l] = grant && !request_write && lane_selected[l];
      lane_write[l] = grant && request_write && lane_selected[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 2'd0;
      read_stage <= 5'd0;
      fw_ready <= 1'b0;
      fw_error <= 1'b0;
    end else begin
      if (!fw_valid || busy || grant) begin
        seen <= 2'd0;
      end else if (seen != 2'd2) begin
        seen <= seen + 2'd1;
      end
      read_stage <= {read_stage[3:0], grant && !request_write};
      fw_ready <= (grant && request_write) || read_stage[4];
      fw_error <= read_stage[4] && read_uncorrectable;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_selected[l]) begin
          read_word <= tap_words[l * 61 +: 61];
        end
      end
    end
  end

  // read_word stays until the access ends, so only the syndrome is registered.
  logic [5:0] syndrome_next;
  logic parity_next;
  logic [5:0] syndrome;
  logic parity;

  tap_secded_syndrome u_syndrome (
    .code(read_word),
    .syndrome(syndrome_next),
    .parity(parity_next)
  );

  always_ff @(posedge clk) begin
    if (read_stage[3]) begin
      syndrome <= syndrome_next;
      parity <= parity_next;
    end
  end

  tap_secded_correct u_correct (
    .code(read_word),
    .syndrome(syndrome),
    .parity(parity),
    .data(read_data),
    .corrected(),
    .uncorrectable(read_uncorrectable)
  );

  // A write answers with zero data, so the port never shows an unknown value
  always_ff @(posedge clk) begin
    if (read_stage[4]) begin
      fw_rdata <= read_data;
    end else if (grant && request_write) begin
      fw_rdata <= '0;
    end
  end

endmodule
