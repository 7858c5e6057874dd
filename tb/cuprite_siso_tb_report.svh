  // Random numbers, mismatch counting and the fatal stop shared by the benches. Each bench
  // declares errors, first_error and finished and writes its own finish_run and dump_state.
  // Included inside the bench modules cuprite_siso_tb and switchover_tb.

  // RANDOM NUMBERS
  // The bench keeps its own generator so that every simulator draws the same sequence for a seed.
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [7:0] random_byte();
    logic [31:0] word;
    word = random_word();
    return word[7:0];
  endfunction

  function automatic logic [63:0] random_wide();
    return {random_word(), random_word()};
  endfunction

  // REPORTING
  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic note(input string text);
    $display("[%s] %s", now(), text);
  endtask

  task automatic error(input string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("%s: %s", now(), text);
    if (errors <= 40)
      $display("[%s] MISMATCH %s", now(), text);
    else if (errors == 41)
      $display("[%s] further mismatches are counted only", now());
  endtask

  // A fatal mismatch stops the calling process and leaves the dump to one place.
  bit fatal_pending;

  task automatic fatal(input string text);
    error(text);
    fatal_pending = 1;
    wait (!fatal_pending);
  endtask

  initial begin
    fatal_pending = 0;
    wait (fatal_pending);
    dump_state();
    finish_run();
  end
