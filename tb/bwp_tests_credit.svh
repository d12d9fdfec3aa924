// Credits after a link reset with CREDIT_INIT lowered

  // Requests granted before a link reset and still in the egress go out after it on the credits
  // of the link as it is now. Here 24 to 32 requests of one pool wait in the egress, held by
  // write data that the fabric keeps back, when the pool's CREDIT_INIT is lowered to 4 and the
  // link is reset. After the quiet time the fabric sends the data while the link returns no
  // credits, and exactly 4 requests of the pool may go. Then the link returns credits, the rest
  // follow, and the pool ends whole at 4. The link model checks the limit in every test.
  localparam int LOWERED_CREDITS = 4;

  // Fabric data held, the link holding its credits and completions
  task automatic hold_egress();
    restart(64, 1023, 1023, 1023, 1023);
    fabric.hold_data = 1;
    fabric.wgnt_ready_percent = 100;
    link.hold_credits = 1;
    link.hold_answers = 1;
  endtask

  // One write at the head of the egress, held for its data, and reads behind it
  task automatic write_ahead_of_reads(logic cls, int reads);
    void'(fabric.push_request(CLASS_IO, 0, OP_IO_WRITE, fabric.pick_line(0)));
    for (int waited = 0; waited < 100 && fabric.beats.size() == 0; waited++)
      @(posedge core_clk);
    check(fabric.beats.size() == 1, "the write ahead of the reads was not noticed");
    for (int i = 0; i < reads; i++)
      void'(fabric.push_request(cls, 1 + i % (TENANTS - 1),
                                cls == CLASS_IO ? OP_IO_READ : OP_RD_SHARED,
                                fabric.pick_line(1 + i % (TENANTS - 1))));
  endtask

  task automatic lowered_credits_reset(int pool, int expected_sent);
    logic [31:0] value;
    int sent_before;

    core_cycles(400);
    reg_read(REG_CREDIT_AVAIL + 16'(4 * pool), value);
    $display("pool %0d: %0d requests sent, %0d write beats owed, %0d credits available before the reset",
             pool, monitor.tx_requests, fabric.beats.size(), value[9:0]);
    reg_write(REG_CREDIT_INIT + 16'(4 * pool), LOWERED_CREDITS);
    sent_before = monitor.tx_requests;
    link_reset(11);
    link.hold_answers = 1;
    wait_status_clear(3000);

    fabric.hold_data = 0;
    core_cycles(400);
    $display("pool %0d: %0d requests sent after the reset on %0d credits, none returned", pool,
             monitor.tx_requests - sent_before, LOWERED_CREDITS);
    check(monitor.tx_requests - sent_before == expected_sent,
          $sformatf("pool %0d: %0d requests sent after the reset, %0d expected", pool,
                    monitor.tx_requests - sent_before, expected_sent));
    reg_expect(REG_CREDIT_AVAIL + 16'(4 * pool), 0, 32'h3ff);

    // the link returns credits and everything goes
    drain();
    reg_expect(REG_CREDIT_AVAIL + 16'(4 * pool), LOWERED_CREDITS, 32'h3ff);
    reg_expect(REG_TAGS_USED, 0);
  endtask

  task automatic credit_reset_cases();
    // IO_P: 48 posted writes, 32 of them granted
    hold_egress();
    for (int i = 0; i < 48; i++)
      void'(fabric.push_request(CLASS_IO, 0, OP_IO_WRITE, fabric.pick_line(0)));
    lowered_credits_reset(POOL_IO_P, LOWERED_CREDITS);

    // IO_NP: reads behind a posted write
    hold_egress();
    write_ahead_of_reads(CLASS_IO, 40);
    lowered_credits_reset(POOL_IO_NP, 1 + LOWERED_CREDITS);

    // CACHE_REQ: CXL.cache reads behind a posted write
    hold_egress();
    write_ahead_of_reads(CLASS_CACHE, 40);
    lowered_credits_reset(POOL_CACHE_REQ, 1 + LOWERED_CREDITS);

    // CACHE_DATA: two CXL.cache writes of each tenant, the most its match table share takes
    hold_egress();
    for (int t = 0; t < TENANTS; t++)
      repeat (MATCH_SHARE)
        void'(fabric.push_request(CLASS_CACHE, t, OP_DIRTY_EVICT, fabric.pick_line(t)));
    lowered_credits_reset(POOL_CACHE_DATA, LOWERED_CREDITS);
  endtask

  task automatic test_credit_reset();
    deadline_ns = 20000.0;
    credit_reset_cases();
  endtask
