// Doorbell towards the core.
// A DOORBELL write is kept and passed on as db_pending with a stable db_wptr.
// Only the core's db_ack clears the pending flag, and a newer write that
// arrives meanwhile is kept until the ack has dropped, so the core always ends
// up with the latest pointer. A kept pointer counts as pending for the
// sequencer, both to hold off the commit and to ask for a wake-up.
module cp_doorbell (
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        write,
  input  logic [19:0] write_data,
  output logic [19:0] doorbell_value,

  // core handshake, db_ack already clamped
  output logic        db_pending,
  output logic [19:0] db_wptr,
  input  logic        db_ack,

  // status
  output logic        waiting,
  output logic        busy
);

  logic kept;
  logic ack_sync;

  cp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (db_ack),
    .sync_out (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doorbell_value <= '0;
      kept <= 1'b0;
      db_pending <= 1'b0;
      db_wptr <= '0;
    end else begin
      // hand the kept pointer over once the last handshake is closed
      if (kept && !db_pending && !ack_sync) begin
        db_pending <= 1'b1;
        db_wptr <= doorbell_value;
        kept <= 1'b0;
      end else if (db_pending && ack_sync) begin
        db_pending <= 1'b0;
      end

      if (write) begin
        doorbell_value <= write_data;
        kept <= 1'b1;
      end
    end
  end

  assign waiting = kept || db_pending;
  assign busy = kept || db_pending || ack_sync;

endmodule
