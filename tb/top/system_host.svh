// ============================================================================
// system_host.svh : host system runs of the root card testbench
// ============================================================================

  task automatic test_host();
    begin_test("host");
    test_error("the host system runs are not built");
    end_test();
  endtask
