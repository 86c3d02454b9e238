// Ring-side registers: staging, configuration and status
//
// Writes from the ring land in staging registers, one clock gate for each
// address. A write to COMMIT copies all staging registers into the
// configuration registers in one cycle, and only these feed the transfer to
// the core. The registers are packed in one vector in address order, control
// bits lowest and weight 15 highest, as listed in the field table below.
// All of them clear synchronously on the ring reset, the flag of ignored
// writes (STATUS bit 3) included, and that reset asserts at a clock edge.
module halibut_registers #(
  parameter logic [277:0] CONFIG_RESET = '0
) (
  input  logic         ring_clk,
  input  logic         clear_n,
  input  logic         scan_en,

  // ring node
  input  logic         register_write,
  input  logic         register_read,
  input  logic [7:0]   register_address,
  input  logic [7:0]   register_write_data,
  output logic [7:0]   register_read_data,

  // configuration
  output logic         commit,
  output logic [277:0] configuration,

  // status
  input  logic         status_load,
  input  logic [25:0]  status_snapshot,
  input  logic         transfer_busy
);

  localparam int FIELDS = 37;
  localparam int FIELD_WIDTH [FIELDS] = '{
    2, 6, 7, 8, 5, 8, 5, 8, 8, 4, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8,
    8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8
  };

  localparam logic [7:0] ID_VALUE = 8'hD5;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h16;
  localparam logic [7:0] WEIGHT_ADDRESS = 8'h20;
  localparam logic [7:0] STATUS_ADDRESS = 8'h30;
  localparam logic [7:0] REVISION_ADDRESS = 8'h34;
  localparam logic [7:0] REVISION_VALUE = 8'h30;
  localparam int PEAK_BIT = 277;

  // CONTROL to BACKGROUND sit at 0x01 to 0x15, the weights from 0x20
  function automatic logic [7:0] field_address(input int field);
    if (field < 21) begin
      return 8'(field + 1);
    end
    return WEIGHT_ADDRESS + 8'(field - 21);
  endfunction

  function automatic int field_low(input int field);
    int low;
    low = 0;
    for (int k = 0; k < field; k++) begin
      low = low + FIELD_WIDTH[k];
    end
    return low;
  endfunction

  logic [277:0]            staged;
  logic [FIELDS-1:0][7:0]  field_read;
  logic                    configuration_clk;
  logic [25:0]             status;

  // staging registers
  for (genvar k = 0; k < FIELDS; k++) begin : g_field
    localparam int LOW = field_low(k);
    localparam int WIDTH = FIELD_WIDTH[k];
    localparam int STAGED_WIDTH = k == 0 ? WIDTH + 1 : WIDTH;
    localparam logic [STAGED_WIDTH-1:0] STAGED_RESET = k == 0 ?
      STAGED_WIDTH'({CONFIG_RESET[PEAK_BIT], CONFIG_RESET[LOW +: WIDTH]}) : STAGED_WIDTH'(CONFIG_RESET[LOW +: WIDTH]);

    logic                    field_clk;
    logic [STAGED_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (!clear_n || (register_write && register_address == field_address(k))),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (!clear_n) begin
        value <= STAGED_RESET;
      end else begin
        value <= register_write_data[STAGED_WIDTH-1:0];
      end
    end

    assign staged[LOW +: WIDTH] = value[WIDTH-1:0];
    if (k == 0) begin : g_peak
      assign staged[PEAK_BIT] = value[WIDTH];
    end
    assign field_read[k] = register_address == field_address(k) ? 8'(value) : 8'h00;
  end

  // configuration registers
  assign commit = register_write && register_address == COMMIT_ADDRESS;

  clock_gate u_configuration_gate (
    .clk       (ring_clk),
    .enable    (!clear_n || commit),
    .scan_en   (scan_en),
    .gated_clk (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (!clear_n) begin
      configuration <= CONFIG_RESET;
    end else begin
      configuration <= staged;
    end
  end

  // status registers: hazards, frames, dropped, run, banks ready
  always_ff @(posedge ring_clk) begin
    if (!clear_n) begin
      status <= '0;
    end else if (status_load) begin
      status <= status_snapshot;
    end
  end

  // ignored writes
  // A write to an address that is not writable sets the flag, and a read of
  // STATUS returns it and clears it. The ring reset clears it.
  logic writable;
  logic ignored;

  assign writable = (register_address >= 8'h01 && register_address <= COMMIT_ADDRESS) ||
    (register_address >= WEIGHT_ADDRESS && register_address < WEIGHT_ADDRESS + 8'(FIELDS - 21));

  always_ff @(posedge ring_clk) begin
    if (!clear_n) begin
      ignored <= 1'b0;
    end else if (register_write && !writable) begin
      ignored <= 1'b1;
    end else if (register_read && register_address == STATUS_ADDRESS) begin
      ignored <= 1'b0;
    end
  end

  // revision, one tie cell a bit
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_bit #(
      .VALUE (REVISION_VALUE[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  // read-back
  always_comb begin
    register_read_data = '0;
    for (int k = 0; k < FIELDS; k++) begin
      register_read_data = register_read_data | field_read[k];
    end
    case (register_address)
      8'h00: register_read_data = ID_VALUE;
      STATUS_ADDRESS: register_read_data = {4'b0000, ignored, transfer_busy, status[1:0]};
      STATUS_ADDRESS + 8'd1: register_read_data = status[9:2];
      STATUS_ADDRESS + 8'd2: register_read_data = status[17:10];
      STATUS_ADDRESS + 8'd3: register_read_data = status[25:18];
      REVISION_ADDRESS: register_read_data = revision;
      default: ;
    endcase
  end

endmodule
