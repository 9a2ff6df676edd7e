// Configuration ring

module gci_cfg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  input  logic        ring_load,
  output logic        ring_sdo,
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] cfg_pending,
  output logic        cfg_loaded,
  input  logic [31:0] status
);

  logic [95:0] ring;
  logic [63:0] shadow;
  logic        load_toggle;
  logic [31:0] status_ring;
  logic        status_acknowledge;
  logic        status_request_sync;

  logic        load_toggle_sync;
  logic        load_toggle_seen;
  logic [31:0] status_hold;
  logic        status_request;
  logic        status_acknowledge_sync;

  // Ring shift register, shadow and status capture
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring        <= '0;
      shadow      <= '0;
      load_toggle <= 1'b0;
    end else if (ring_load) begin
      ring[95:64] <= status_ring;
      shadow      <= ring[63:0];
      load_toggle <= ~load_toggle;
    end else begin
      ring <= {ring_sdi, ring[95:1]};
    end
  end

  assign ring_sdo = ring[0];

  // Status copy in the ring domain
  // A request and acknowledge round trip refreshes the copy, so at a load it is under seven ring_clk cycles old.
  gci_sync u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ring        <= '0;
      status_acknowledge <= 1'b0;
    end else if (status_request_sync != status_acknowledge) begin
      status_ring        <= status_hold;
      status_acknowledge <= status_request_sync;
    end
  end

  // Status hold in the core domain
  gci_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hold    <= '0;
      status_request <= 1'b0;
    end else if (status_acknowledge_sync == status_request) begin
      status_hold    <= status;
      status_request <= ~status_request;
    end
  end

  // Configuration copy into the core domain
  gci_sync u_load_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_toggle),
    .q     (load_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_toggle_seen <= 1'b0;
      cfg_pending      <= '0;
      cfg_loaded       <= 1'b0;
    end else begin
      load_toggle_seen <= load_toggle_sync;
      cfg_loaded       <= load_toggle_sync != load_toggle_seen;
      if (load_toggle_sync != load_toggle_seen) begin
        cfg_pending <= shadow;
      end
    end
  end

endmodule
