  localparam int BEAT_WORDS = 1 << 22;
  localparam int EXPECT_WORDS = 1 << 14;
  localparam logic [23:0] BEAT_END = 24'hFFFFFF;
  localparam logic [19:0] EXPECT_END = 20'hFFFFF;

  // pixel pins change 5 ns after the pix_clk rising edge, inside the 2 ns to 9 ns input window
  localparam real PIX_DRIVE = 5.0;

  logic [23:0] beat_mem [BEAT_WORDS];
  logic [19:0] expect_mem [EXPECT_WORDS];
  int beat_count = 0;
  logic [16:0] expected_words[$];
  string case_info[string];

  int beats_sent = 0;
  int lines_sent = 0;
  int pages_sent = 0;
  bit sending = 1'b0;

  initial begin
    for (int i = 0; i < BEAT_WORDS; i++) beat_mem[i] = BEAT_END;
  end

  task automatic pix_idle_cycle();
    @(posedge pix_clk);
    #(PIX_DRIVE);
    pix_valid = 1'b0;
    pix_eol = 1'b0;
    pix_eop = 1'b0;
    pix_data = 16'($urandom);
  endtask

  // beats first .. last-1 of beat_mem, each after its idle count
  task automatic send_beats(input int first, input int last);
    logic [23:0] word;

    sending = 1'b1;
    for (int i = first; i < last; i++) begin
      word = beat_mem[i];
      repeat (int'(word[23:20])) pix_idle_cycle();
      @(posedge pix_clk);
      #(PIX_DRIVE);
      pix_data = word[15:0];
      pix_eol = word[16] | word[17];
      pix_eop = word[17];
      pix_valid = 1'b1;
      beats_sent++;
      if (word[16] || word[17]) lines_sent++;
      if (word[17]) pages_sent++;
    end
    pix_idle_cycle();
    sending = 1'b0;
  endtask

  // beats first .. last-1 of beat_mem back to back within a line, each line taking `line_clocks` pixel clocks
  task automatic send_paced_lines(input int first, input int last, input int line_clocks);
    logic [23:0] word;
    int used;

    sending = 1'b1;
    used = 0;
    for (int i = first; i < last; i++) begin
      word = beat_mem[i];
      @(posedge pix_clk);
      #(PIX_DRIVE);
      pix_data = word[15:0];
      pix_eol = word[16] | word[17];
      pix_eop = word[17];
      pix_valid = 1'b1;
      beats_sent++;
      used++;
      if (word[16] || word[17]) begin
        lines_sent++;
        if (word[17]) pages_sent++;
        repeat (line_clocks - used) pix_idle_cycle();
        used = 0;
      end
    end
    pix_idle_cycle();
    sending = 1'b0;
  endtask

  task automatic send_all_beats();
    send_beats(0, beat_count);
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // key=value pairs separated by blanks, on any line
  task automatic read_case_info(input string path);
    int handle;
    string line;
    string word;
    int split;

    case_info.delete();
    handle = $fopen(path, "r");
    if (handle == 0) return;
    while ($fgets(line, handle) > 0) begin
      word = "";
      for (int i = 0; i <= line.len(); i++) begin
        if (i == line.len() || line[i] == " " || line[i] == "\n" || line[i] == "\r" || line[i] == "\t") begin
          split = -1;
          for (int k = 0; k < word.len(); k++) if (word[k] == "=" && split < 0) split = k;
          if (split > 0) case_info[word.substr(0, split - 1)] = word.substr(split + 1, word.len() - 1);
          word = "";
        end else begin
          word = {word, string'(line[i])};
        end
      end
    end
    $fclose(handle);
  endtask

  // beats.hex, expect.hex and case.txt of one model case
  task automatic load_case(input string name, output bit ok);
    string folder;
    int words;

    ok = 1'b0;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "beats.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("model case %s is missing (%sbeats.hex, expect.hex)", name, folder));
      return;
    end

    for (int i = 0; i <= beat_count && i < BEAT_WORDS; i++) beat_mem[i] = BEAT_END;
    for (int i = 0; i < EXPECT_WORDS; i++) expect_mem[i] = EXPECT_END;
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    read_case_info({folder, "case.txt"});

    beat_count = 0;
    while (beat_count < BEAT_WORDS && beat_mem[beat_count] !== BEAT_END) begin
      if (beat_mem[beat_count][18] || $isunknown(beat_mem[beat_count])) begin
        fail($sformatf("case %s: beat %0d reads %h", name, beat_count, beat_mem[beat_count]));
        return;
      end
      beat_count++;
    end
    if (beat_count == BEAT_WORDS) begin
      fail($sformatf("case %s: no end mark in beats.hex within %0d words", name, BEAT_WORDS));
      return;
    end

    expected_words.delete();
    words = 0;
    while (words < EXPECT_WORDS && expect_mem[words] !== EXPECT_END) begin
      expected_words.push_back(expect_mem[words][16:0]);
      words++;
    end
    note($sformatf("case %s: %0d beats, %0d expected words", name, beat_count, words));
    ok = 1'b1;
  endtask
