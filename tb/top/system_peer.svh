// ============================================================================
// system_peer.svh : peer system runs of the root card testbench
// ============================================================================

  task automatic test_peer();
    begin_test("peer");
    test_error("the peer system runs are not built");
    end_test();
  endtask
