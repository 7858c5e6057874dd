  // VECTORS
  logic [63:0] cnt_mem [0:CNT_DEPTH-1];
  logic [79:0] apr_mem [0:APR_DEPTH-1];
  logic [95:0] ext_mem [0:EXT_DEPTH-1];
  logic [11:0] tc_mem [0:TC_DEPTH-1];
  logic [15:0] config_mem [0:255];

  string case_name [MAX_CASES];
  int case_total;
  int case_codewords [MAX_CASES];
  logic [7:0] cw_table [MAX_CASES][MAX_CODEWORDS][16];
  logic [15:0] cw_gains [MAX_CASES][MAX_CODEWORDS];
  logic [15:0] cw_iterations [MAX_CASES][MAX_CODEWORDS];
  int cw_cnt_base [MAX_CASES][MAX_CODEWORDS];
  int cw_apr_base [MAX_CASES][MAX_CODEWORDS];
  int cw_ext_base [MAX_CASES][MAX_CODEWORDS];
  int cw_tc_index [MAX_CASES][MAX_CODEWORDS];
  int cnt_used;
  int apr_used;
  int ext_used;
  int tc_used;

  // reset values of the programmed registers
  logic [7:0] default_table [16];
  localparam logic [15:0] DEFAULT_GAINS = 16'h0084;
  localparam logic [15:0] DEFAULT_ITERATIONS = 16'h0002;

  task automatic init_cases();
    case_total = 0;
    cnt_used = 0;
    apr_used = 0;
    ext_used = 0;
    tc_used = 0;
    for (int entry = 0; entry < 16; entry++)
      default_table[entry] = 8'(8 * entry - 8);
  endtask

  function automatic int find_case(input string name);
    for (int index = 0; index < case_total; index++)
      if (case_name[index] == name)
        return index;
    return 0;
  endfunction

  // iteration count as the core runs it (0 acts as 1)
  function automatic int passes(input int case_id, input int codeword);
    int count;
    count = int'(cw_iterations[case_id][codeword][3:0]);
    return (count == 0) ? 1 : count;
  endfunction

  function automatic int count_data_lines(input string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      bit blank;
      blank = 1;
      for (int position = 0; position < line.len(); position++)
        if (line[position] != " " && line[position] != "\n" && line[position] != "\r" && line[position] != "\t")
          blank = 0;
      if (blank)
        continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic check_size(input string path, input int expected);
    int found;
    found = count_data_lines(path);
    if (found < 0)
      fatal($sformatf("cannot open %s", path));
    else if (found != expected)
      fatal($sformatf("%s has %0d data lines, its configuration implies %0d", path, found, expected));
  endtask

  // Loads one case directory and returns its index; loading a case twice returns the first copy.
  task automatic load_case(input string name, output int case_id);
    string directory;
    int codewords;
    int cnt_lines;
    int apr_lines;
    int ext_lines;
    int config_lines;

    for (int index = 0; index < case_total; index++)
      if (case_name[index] == name) begin
        case_id = index;
        return;
      end
    if (case_total == MAX_CASES)
      fatal("too many cases in one run");
    case_id = case_total;
    directory = {"tests/cases/", name, "/"};

    // configuration first, it sizes the rest
    config_lines = count_data_lines({directory, "config.hex"});
    if (config_lines < 19)
      fatal($sformatf("%sconfig.hex missing or short (%0d lines)", directory, config_lines));
    for (int index = 0; index < 256; index++)
      config_mem[index] = 16'hxxxx;
    $readmemh({directory, "config.hex"}, config_mem);
    codewords = int'(config_mem[0]);
    if (codewords < 1 || codewords > MAX_CODEWORDS || config_lines != 1 + 18 * codewords)
      fatal($sformatf("%sconfig.hex: %0d codewords in %0d lines", directory, codewords, config_lines));

    cnt_lines = 0;
    apr_lines = 0;
    ext_lines = 0;
    for (int codeword = 0; codeword < codewords; codeword++) begin
      for (int entry = 0; entry < 16; entry++)
        cw_table[case_id][codeword][entry] = config_mem[1 + 18 * codeword + entry][7:0];
      cw_gains[case_id][codeword] = config_mem[1 + 18 * codeword + 16];
      cw_iterations[case_id][codeword] = config_mem[1 + 18 * codeword + 17];
      cw_cnt_base[case_id][codeword] = cnt_used + cnt_lines;
      cw_apr_base[case_id][codeword] = apr_used + apr_lines;
      cw_ext_base[case_id][codeword] = ext_used + ext_lines;
      cw_tc_index[case_id][codeword] = tc_used + codeword;
      cnt_lines += SYMBOLS;
      apr_lines += (passes(case_id, codeword) - 1) * SPAN;
      ext_lines += passes(case_id, codeword) * SPAN;
    end

    check_size({directory, "cnt.hex"}, cnt_lines);
    check_size({directory, "apr.hex"}, apr_lines);
    check_size({directory, "ext.hex"}, ext_lines);
    check_size({directory, "tc.hex"}, codewords);
    if (cnt_used + cnt_lines > CNT_DEPTH || apr_used + apr_lines > APR_DEPTH ||
        ext_used + ext_lines > EXT_DEPTH || tc_used + codewords > TC_DEPTH)
      fatal("vector memories too small for the cases of this run");

    $readmemh({directory, "cnt.hex"}, cnt_mem, cnt_used);
    if (apr_lines > 0)
      $readmemh({directory, "apr.hex"}, apr_mem, apr_used);
    $readmemh({directory, "ext.hex"}, ext_mem, ext_used);
    $readmemh({directory, "tc.hex"}, tc_mem, tc_used);

    cnt_used += cnt_lines;
    apr_used += apr_lines;
    ext_used += ext_lines;
    tc_used += codewords;
    case_name[case_id] = name;
    case_codewords[case_id] = codewords;
    case_total++;
    note($sformatf("case %s: %0d codewords, %0d ext words", name, codewords, ext_lines));
  endtask
