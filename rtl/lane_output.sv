module lane_output
  import reschen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        verdict_offer,
  input  logic [18:0] verdict_beat,
  input  logic        copy_offer,
  input  logic [31:0] copy_beat,
  input  logic        read_offer,
  input  logic [31:0] read_value,
  input  logic        hold,
  output logic        verdict_taken,
  output logic        copy_taken,
  output logic        read_taken,
  output logic        vf_valid,
  input  logic        vf_ready,
  output logic [1:0]  vf_kind,
  output logic [31:0] vf_data
);

  logic ready_seen;
  logic pending;
  logic confirmed;
  logic refused;
  logic free;
  logic load;

  // vf_ready is registered at the pin, so a beat's transfer is known one cycle late. Each beat is
  // therefore shown for one cycle and shown again only if it was refused.
  assign confirmed = pending && !vf_valid && ready_seen;
  assign refused = pending && !vf_valid && !ready_seen;
  assign free = !vf_valid && (!pending || ready_seen);

  // verdict first, read data last. A read is held back in the cycle before a block's verdict, so that the
  // verdict is not delayed by the empty cycle behind it.
  assign verdict_taken = free && verdict_offer;
  assign copy_taken = free && !verdict_offer && copy_offer;
  assign read_taken = free && !hold && !verdict_offer && !copy_offer && read_offer;
  assign load = verdict_taken || copy_taken || read_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      pending <= 1'b0;
      vf_valid <= 1'b0;
      vf_kind <= VF_COPY;
      vf_data <= '0;
    end else begin
      ready_seen <= vf_ready;
      vf_valid <= load || refused;
      if (load) begin
        pending <= 1'b1;
      end else if (confirmed) begin
        pending <= 1'b0;
      end
      if (verdict_taken) begin
        vf_kind <= VF_VERDICT;
        vf_data <= {13'd0, verdict_beat};
      end else if (copy_taken) begin
        vf_kind <= VF_COPY;
        vf_data <= copy_beat;
      end else if (read_taken) begin
        vf_kind <= VF_READ_DATA;
        vf_data <= read_value;
      end
    end
  end

endmodule
