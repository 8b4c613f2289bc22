// Register-bus and engine shadow reads under splitter backpressure

  task automatic shadow_read_tests();
  endtask
