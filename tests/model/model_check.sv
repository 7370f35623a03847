// Reference model checks

module model_check;
  import gemv_model_pkg::*;

  int passed;
  int failed;
  gemv_model_tile tile;

  // Split a line into words, dropping comments.
  function automatic void split(string line, ref string words[$]);
    string word;
    byte character;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      character = line[i];
      if (character == "#")
        break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  // Hex with a 0x prefix, decimal otherwise
  function automatic longint number(string word);
    if (word.len() > 2 && word.substr(0, 1) == "0x")
      return longint'({32'd0, word.substr(2, word.len() - 1).atohex()});
    return longint'(word.atoi());
  endfunction

  function automatic void check(string where, string what, longint got, longint expected);
    if (got == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s gave 0x%0h (%0d), expected 0x%0h (%0d)", where, what, got, got, expected, expected);
    end
  endfunction

  // Run one line of a case file.
  function automatic void run_line(string where, string words[$]);
    string op;
    logic [31:0] total;
    int t;
    int c;
    int r;
    int s;
    op = words[0];
    case (op)

      // numerics
      "quantize":
        check(where, op, quantize(16'(number(words[1])), int'(number(words[2]))), number(words[3]));
      "multiply":
        check(where, op, fp16_multiply(16'(number(words[1])), 16'(number(words[2]))), number(words[3]));
      "add":
        check(where, op, fp32_add(32'(number(words[1])), 32'(number(words[2]))), number(words[3]));
      "sum": begin
        total = 32'd0;
        for (int i = 2; i < words.size(); i++)
          total = fp32_add(total, 32'(number(words[i])));
        check(where, op, total, number(words[1]));
      end
      "bf16":
        check(where, op, fp32_to_bf16(32'(number(words[1]))), number(words[2]));
      "merge":
        check(where, op, merge(int'(number(words[1])), int'(number(words[2])), 32'(number(words[3]))),
              number(words[4]));

      // tile stimulus
      "tile": begin
        tile = new();
        tile.tokens = int'(number(words[1]));
        tile.threshold = 15'(number(words[2]));
        tile.number = int'(number(words[3]));
      end
      "act":
        tile.act[number(words[1])][number(words[2])] = 16'(number(words[3]));
      "token":
        for (int i = 0; i < CHANNELS; i++)
          tile.act[number(words[1])][i] = 16'(number(words[2]));
      "weight":
        tile.weight[number(words[1])][number(words[2])] = 4'(number(words[3]));
      "weights":
        for (int i = 0; i < ROWS; i++)
          for (int j = 0; j < CHANNELS; j++)
            tile.weight[i][j] = 4'(number(words[1]));
      "column":
        tile.column[number(words[1])][number(words[2])] = 16'(number(words[3]));
      "columns":
        for (int i = 0; i < ROWS; i++)
          tile.column[number(words[1])][i] = 16'(number(words[2]));
      "analyse":
        tile.analyse();
      "compute":
        tile.compute();

      // tile expectations
      "expect_slots":
        check(where, op, tile.slots, number(words[1]));
      "expect_slot": begin
        s = int'(number(words[1]));
        check(where, "slot channel", tile.slot_channel[s], number(words[2]));
        check(where, "slot token", tile.slot_token[s], number(words[3]));
      end
      "expect_overflow":
        check(where, op, tile.overflow, number(words[1]));
      "expect_exponent":
        check(where, op, tile.exponent[number(words[1])], number(words[2]));
      "expect_code": begin
        t = int'(number(words[1]));
        c = int'(number(words[2]));
        check(where, op, tile.code[t][c], number(words[3]));
      end
      "expect_request":
        check(where, op, tile.request(int'(number(words[1]))), number(words[2]));
      "expect_sum": begin
        t = int'(number(words[1]));
        r = int'(number(words[2]));
        check(where, op, tile.sum[t][r], number(words[3]));
      end
      "expect_fp_sum": begin
        t = int'(number(words[1]));
        r = int'(number(words[2]));
        check(where, op, tile.fp_sum[t][r], number(words[3]));
      end
      "expect_result": begin
        t = int'(number(words[1]));
        r = int'(number(words[2]));
        check(where, op, tile.result[t][r], number(words[3]));
      end
      default: begin
        failed++;
        $display("FAIL %s: unknown operation %s", where, op);
      end
    endcase
  endfunction

  // Run one case file.
  task automatic run_file(string path);
    int file;
    int line_number;
    string line;
    string words[$];
    int failed_before;
    failed_before = failed;
    file = $fopen(path, "r");
    if (file == 0) begin
      failed++;
      $display("FAIL %s: cannot open", path);
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      split(line, words);
      if (words.size() > 0)
        run_line($sformatf("%s:%0d", path, line_number), words);
    end
    $fclose(file);
    $display("%s: %s", path, (failed == failed_before) ? "pass" : "FAIL");
  endtask

  initial begin
    string list;
    string path;
    passed = 0;
    failed = 0;
    tile = new();

    // take +cases=FILE,FILE,...
    if (!$value$plusargs("cases=%s", list)) begin
      $display("FAIL no +cases=FILE,... given");
      failed++;
      list = "";
    end
    path = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (path.len() > 0)
          run_file(path);
        path = "";
      end else begin
        path = {path, string'(list[i])};
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed == 0)
      $fatal(0);
    $finish;
  end

endmodule
