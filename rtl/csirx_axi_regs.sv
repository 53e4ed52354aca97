// AXI4-Lite slave on axi_clk: handshakes, write commands to the core registers, read data and irq.
module csirx_axi_regs (
  input  logic        clk,
  input  logic        rst_n,                 // axi reset
  input  logic        core_rst_n,            // core reset, asserted asynchronously
  input  logic        core_rst_axi_n,        // core reset as seen on axi_clk

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // CORE SIDE
  output logic        write_toggle,
  output logic [11:2] write_address,
  output logic [15:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [11:2] read_address,
  input  logic [31:0] core_read_data,
  input  logic        write_taken,           // the core registers act on a write at the next edge
  input  logic        irq_pending
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_alive_q;
  logic        awready;
  logic        wready;
  logic        arready;

  logic        awready_q;
  logic        wready_q;
  logic        address_held_q;
  logic        data_held_q;
  logic        execute_q;
  logic        lost_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_fire;
  logic        w_fire;
  logic        have_address;
  logic        have_data;
  logic        complete;
  logic        lost;
  logic        issue;
  logic        bvalid_next;

  logic        toggle_q;
  logic [11:2] write_address_q;
  logic [15:0] write_data_q;
  logic [3:0]  write_strobe_q;

  logic        irq_q;

  logic        arready_q;
  logic        read_pending_q;
  logic [11:2] read_address_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        ar_fire;
  logic        rvalid_next;

  // READY CONTROL
  // The core reset is sampled by this one register at axi_clk edges, so that a core reset between
  // edges cannot take a ready away from the slave before the master has seen it. A handshake at
  // the first edge after a core reset asserts is taken and answered by the rules of a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive_q <= 1'b0;
    end else begin
      core_alive_q <= core_rst_axi_n;
    end
  end

  assign awready = awready_q & core_alive_q;
  assign wready = wready_q & core_alive_q;
  assign arready = arready_q & core_alive_q;

  // WRITE HANDSHAKES
  // One write at a time. A core reset seen while a channel is held marks the write lost, and
  // it is not passed on. The response comes from the core side's write_taken at the edge where
  // the core registers act, so it is OKAY exactly when they take the write. A core reset that
  // stops the write clears write_taken too.
  assign aw_fire = s_axi_awvalid & awready;
  assign w_fire = s_axi_wvalid & wready;
  assign have_address = address_held_q | aw_fire;
  assign have_data = data_held_q | w_fire;
  assign complete = have_address & have_data;
  assign lost = (have_address | have_data) & (lost_q | ~core_alive_q);
  assign issue = complete & ~lost & rst_n;
  assign bvalid_next = execute_q | (bvalid_q & ~s_axi_bready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      execute_q <= 1'b0;
      lost_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end else begin
      awready_q <= ~have_address & ~bvalid_next;
      wready_q <= ~have_data & ~bvalid_next;
      execute_q <= complete;
      lost_q <= lost;
      bvalid_q <= bvalid_next;
      if (execute_q) begin
        bresp_q <= write_taken ? OKAY : SLVERR;
      end
    end
  end

  // The held flags set the load enables of the write command below, so the AXI reset clears
  // them at an edge and never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
    end else begin
      address_held_q <= have_address & ~complete;
      data_held_q <= have_data & ~complete;
    end
  end

  // WRITE COMMAND
  // These registers feed the core registers, so they follow the core reset and not the AXI
  // reset. Address and data follow the bus in every cycle in which their channel is not held,
  // and the core reads them only in the axi_clk cycle after toggle_q flips. An AXI reset that
  // asserts between edges can then change only toggle_q, so a write takes effect in full or not
  // at all.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
      write_strobe_q <= '0;
    end else begin
      if (!address_held_q) begin
        write_address_q <= s_axi_awaddr[11:2];
      end
      if (!data_held_q) begin
        write_data_q <= s_axi_wdata[15:0];
        write_strobe_q <= s_axi_wstrb;
      end
      if (issue) begin
        toggle_q <= ~toggle_q;
      end
    end
  end

  assign write_toggle = toggle_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign write_strobe = write_strobe_q;

  // IRQ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_pending;
    end
  end

  // READS
  // The core registers are sampled as levels at the axi_clk edge after the address handshake.
  assign ar_fire = s_axi_arvalid & arready;
  assign rvalid_next = read_pending_q | (rvalid_q & ~s_axi_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= ~ar_fire & ~rvalid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_address_q <= '0;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      read_pending_q <= ar_fire;
      if (ar_fire) begin
        read_address_q <= s_axi_araddr[11:2];
      end
      if (read_pending_q) begin
        rdata_q <= core_read_data;
      end
      rvalid_q <= rvalid_next;
    end
  end

  assign read_address = read_address_q;

  // OUTPUTS
  assign s_axi_awready = awready;
  assign s_axi_wready = wready;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = arready;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = OKAY;
  assign irq = irq_q;

endmodule
