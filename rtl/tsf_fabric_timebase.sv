// Fabric slot counter and page, aligned to the top's tb_sync.
// tb_sync is at the pin in port cycle 3, so its register is high in port
// cycle 4 and the counter is loaded with 5 for the next cycle. The page flips
// at port cycle 0 of B, and a switchover stays pending until port cycle 32 of
// B + 1, when the last old-page cell has left every egress.
module tsf_fabric_timebase (
  input  logic       clk,
  input  logic       rst,
  input  logic       tb_sync,
  input  logic       tb_page,
  input  logic       tb_switch,
  output logic       odd_cycle,
  output logic [8:0] cycle_next,
  output logic       started_next,
  output logic       page,
  output logic       read_page_next,
  output logic [1:0] page_locked
);

  logic [8:0] cycle;
  logic       started;
  logic       pending;
  logic       sync_q;
  logic       page_q;
  logic       switch_q;
  logic       page_next;
  logic       last_page;
  logic [1:0] boundaries;

  // Pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_q <= 1'b0;
      page_q <= 1'b0;
      switch_q <= 1'b0;
    end else begin
      sync_q <= tb_sync;
      page_q <= tb_page;
      switch_q <= tb_switch;
    end
  end

  // Port cycle
  assign cycle_next = sync_q ? 9'd5 : cycle + 9'd1;
  assign odd_cycle = cycle[0];
  assign started_next = started | sync_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      started <= 1'b0;
    end else begin
      cycle <= cycle_next;
      started <= started_next;
    end
  end

  // Page of the period
  // The first tb_sync sets the page, and later ones only correct it.
  always_comb begin
    page_next = page;
    if (sync_q) begin
      page_next = page_q;
    end else if (started && cycle_next == 9'd0 && switch_q) begin
      page_next = ~page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page <= 1'b0;
      last_page <= 1'b0;
    end else begin
      page <= page_next;
      if (sync_q && !started) begin
        last_page <= page_q;
      end else if (cycle_next == 9'd0) begin
        last_page <= page;
      end
    end
  end

  // The read for slot 255 falls in port cycle 1 of the next period and
  // still belongs to the period before.
  assign read_page_next = (cycle_next == 9'd1) ? last_page : page_next;

  // Pending switchover
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      boundaries <= '0;
    end else if (switch_q && !pending) begin
      pending <= 1'b1;
      boundaries <= '0;
    end else if (pending && cycle_next == 9'd0) begin
      boundaries <= boundaries + 2'd1;
    end else if (pending && boundaries == 2'd2 && cycle_next == 9'd32) begin
      pending <= 1'b0;
    end
  end

  assign page_locked[0] = pending | (page == 1'b0);
  assign page_locked[1] = pending | (page == 1'b1);

endmodule
