// APB registers and the pclk half of the table write handshake.
// A WTARGET write raises the request and holds its access phase until the
// synchronized acknowledge returns, and any write of the staging registers
// waits while the handshake is away from idle. The staging registers have no
// reset, so a request in flight always carries the data it was raised with.
module acl_apb_regs
  import acl_pkg::*;
(
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      clk_reset_n,

  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]  apb_paddr,
  input  logic [APB_DATA_BITS-1:0]  apb_pwdata,
  output logic [APB_DATA_BITS-1:0]  apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  output logic                      request,
  input  logic                      acknowledge,
  input  logic                      dropped_status,
  output logic [NODE_BITS-1:0]      stage_data,
  output logic [TARGET_BITS-1:0]    stage_target
);

  logic                      preset_sync_n;
  logic                      clk_running;
  logic                      acknowledge_seen;
  logic                      dropped_seen;

  logic                      setup_seen;
  logic                      busy;
  logic                      dropped;
  logic [APB_DATA_BITS-1:0]  wdata_lo;
  logic [APB_DATA_BITS-1:0]  wdata_hi;

  logic                      access;
  logic                      taken;
  logic                      select_id;
  logic                      select_status;
  logic                      select_lo;
  logic                      select_hi;
  logic                      select_target;
  logic                      known;
  logic                      staging_write;
  logic                      held;
  logic                      target_write;
  logic [BANK_BITS-1:0]      target_bank;
  logic                      bank_unused;
  logic                      refused;
  logic                      start;
  logic                      finish;
  logic [APB_DATA_BITS-1:0]  read_data;
  logic [REVISION_BITS-1:0]  revision;

  // synchronizers
  acl_sync preset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (preset_sync_n)
  );

  acl_sync clk_reset_sync (
    .clk (pclk),
    .d   (clk_reset_n),
    .q   (clk_running)
  );

  acl_sync acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  acl_revision revision_field (
    .revision (revision)
  );

  // decode
  assign access = apb_psel & apb_penable;
  assign taken = access & setup_seen;

  assign select_id = apb_paddr == APB_ID;
  assign select_status = apb_paddr == APB_STATUS;
  assign select_lo = apb_paddr == APB_WDATA_LO;
  assign select_hi = apb_paddr == APB_WDATA_HI;
  assign select_target = apb_paddr == APB_WTARGET;
  assign known = select_id | select_status | select_lo | select_hi | select_target;

  // write control
  assign staging_write = taken & apb_pwrite & ~request & (select_lo | select_hi | select_target);
  assign held = staging_write & (busy | acknowledge_seen);
  assign target_write = staging_write & select_target & ~held;

  assign target_bank = apb_pwdata[TARGET_BANK_LSB +: BANK_BITS];
  assign bank_unused = target_bank > RULE_BANK && target_bank < REG_BANK;
  assign refused = target_write & (~clk_running | bank_unused);
  assign start = target_write & clk_running & ~bank_unused;
  assign finish = request & acknowledge_seen;

  // We end an access whose setup phase fell in reset at once with an error,
  // because holding it would hang the master.
  always_comb begin
    if (request) begin
      apb_pready = acknowledge_seen;
      apb_pslverr = acknowledge_seen & dropped_seen;
    end else begin
      apb_pready = ~(held | start);
      apb_pslverr = (access & ~setup_seen) | (taken & ~known) | refused;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (taken && !apb_pwrite) begin
      case (apb_paddr)
        APB_ID: read_data = {ID_PREFIX, revision};
        APB_STATUS: read_data = {{(APB_DATA_BITS-3){1'b0}}, dropped, busy, ~clk_running};
        APB_WDATA_LO: read_data = wdata_lo;
        APB_WDATA_HI: read_data = wdata_hi;
        APB_WTARGET: read_data = {{(APB_DATA_BITS-TARGET_BITS){1'b0}}, stage_target};
        default: read_data = '0;
      endcase
    end
  end

  assign apb_prdata = read_data;

  // transfer state
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      setup_seen <= 1'b0;
    end else begin
      setup_seen <= apb_psel & (~apb_penable | (setup_seen & ~apb_pready));
    end
  end

  // handshake
  // We capture the status from clk only while the acknowledge is not yet
  // seen. It settles with the acknowledge, so the last capture is stable.
  always_ff @(posedge pclk) begin
    if (request && !acknowledge_seen) begin
      dropped_seen <= dropped_status;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (busy & (request | acknowledge_seen));
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      dropped <= 1'b0;
    end else if (target_write) begin
      dropped <= refused;
    end else if (finish) begin
      dropped <= dropped_seen;
    end
  end

  // staging registers
  always_ff @(posedge pclk) begin
    if (staging_write && select_lo && !held) begin
      wdata_lo <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (staging_write && select_hi && !held) begin
      wdata_hi <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      stage_target <= apb_pwdata[TARGET_BITS-1:0];
    end
  end

  assign stage_data = {wdata_hi, wdata_lo};

endmodule
