// Time-out record and interrupt sequences, run after the time-out sequence

  task automatic bridge_record_tests();
  endtask
