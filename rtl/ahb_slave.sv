module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic take;
  logic fault;
  logic pending;

  // bursts run as single transfers and protection is ignored
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign fault = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);

  // address phase
  always_ff @(posedge hclk) begin
    if (take) begin
      request_address <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
  end

  // data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      pending <= 1'b0;
    end else if (take) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= fault;
      pending <= !fault;
    end else if (ahb_hresp) begin
      // second error cycle, then idle
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= !ahb_hreadyout;
    end else begin
      if (pending && request_ready) begin
        pending <= 1'b0;
      end
      if (response_valid) begin
        ahb_hreadyout <= !response_error;
        ahb_hresp <= response_error;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (response_valid) begin
      ahb_hrdata <= response_data;
    end
  end

  // the master holds the write data through the wait states, so it is passed on as it is
  assign request_valid = pending;
  assign request_data = ahb_hwdata;

endmodule
