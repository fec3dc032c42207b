module handshake_part import cibch_pkg::*; (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        row_loaded,
  input  logic        period_start,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic        acknowledge,
  output logic        core_reset
);

  logic                     reset_release;
  logic                     reset_synced;
  logic                     held_write;
  logic [POSITION_BITS-1:0] held_position;
  logic                     hold_setting;
  logic                     hold;
  logic                     fabric_flag;
  logic                     core_flag_return;
  logic                     core_flag;
  logic                     fabric_flag_return;
  logic                     insert_pending;
  logic [POSITION_BITS-1:0] insert_position;
  logic [31:0]              row_count_snapshot;
  logic [31:0]              hrdata;
  logic                     joint_reset;

  // core reset, as the top drives it
  cibch_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .stage2  (reset_release),
    .stage3  (reset_synced)
  );

  assign core_reset = ~reset_synced;

  cibch_core_control u_control (
    .clk                (clk),
    .scan_en            (1'b0),
    .core_reset         (core_reset),
`ifdef JOINT_RESET
    .joint_reset        (joint_reset),
`endif
    .request            (request),
    .held_write         (held_write),
    .held_position      (held_position),
    .flag_returned      (core_flag_return),
    .fabric_flag        (fabric_flag),
    .hold_setting       (hold_setting),
    .row_loaded         (row_loaded),
`ifdef PERIOD_START_PORT
    .period_start       (period_start),
`endif
    .acknowledge        (acknowledge),
    .core_flag          (core_flag),
    .fabric_flag_return (fabric_flag_return),
    .hold               (hold),
    .insert_pending     (insert_pending),
    .insert_position    (insert_position),
    .row_count_snapshot (row_count_snapshot)
  );

  cibch_ahb_slave u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
`ifdef JOINT_RESET
    .core_reset         (core_reset),
    .joint_reset        (joint_reset),
`endif
    .scan_en            (1'b0),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (3'b010),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .request            (request),
    .held_write         (held_write),
    .held_position      (held_position),
    .hold               (hold_setting),
    .fabric_flag        (fabric_flag),
    .core_flag_return   (core_flag_return),
    .acknowledge        (acknowledge),
    .core_flag          (core_flag),
    .fabric_flag_return (fabric_flag_return),
    .insert_pending     (insert_pending),
    .row_count_snapshot (row_count_snapshot)
  );

endmodule
