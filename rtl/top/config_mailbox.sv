// Four-phase request and acknowledge crossing for one data word.
module config_mailbox #(
  parameter int WIDTH = 16
) (
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             scan_en,
  input  logic             send_valid,
  output logic             send_ready,
  input  logic [WIDTH-1:0] send_data,
  input  logic             recv_clk,
  input  logic             recv_rst_n,
  output logic             recv_valid,   // take recv_data at this edge
  output logic [WIDTH-1:0] recv_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [1:0]       settle;
  logic [WIDTH-1:0] hold_data;
  logic             hold_clk;

  // SENDER

  sync_2ff u_acknowledge_sync (
    .clk   (send_clk),
    .rst_n (send_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The synchronizer reads 0 for two edges after a sender reset, so no new
  // word is started until it shows the receiver's real acknowledge.
  assign send_ready = settle[1] && !request && !acknowledge_sync;

  always_ff @(posedge send_clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      settle  <= 2'b00;
      request <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (send_valid && send_ready) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk         (send_clk),
    .enable      (send_valid & send_ready),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Held without reset, so a sender reset cannot change the word under the receiver.
  always_ff @(posedge hold_clk) begin
    if (send_valid && send_ready) begin
      hold_data <= send_data;
    end
  end

  // RECEIVER

  sync_2ff u_request_sync (
    .clk   (recv_clk),
    .rst_n (recv_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge recv_clk or negedge recv_rst_n) begin
    if (!recv_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // The word is stable from two receiver edges before recv_valid until the
  // acknowledge has come back, so it is read here without a capture register.
  assign recv_valid = request_sync && !acknowledge;
  assign recv_data  = hold_data;

endmodule
