package fhc_tb_pkg;

  localparam int HYPERFRAME_CYCLES = 16384;
  localparam int HFN_COUNT = 150;
  localparam int BFN_COUNT = 4096;
  localparam int SAMPLES_PER_HYPERFRAME = 2048;

  // invalid symbol, balanced and free of commas (abcdei fghj = 111101 0000), its complement after a positive disparity
  localparam logic [9:0] CODE_VIOLATION = 10'b0000101111;

  // line order: code[0] = a, code[5] = i, code[6] = f, code[9] = j
  function automatic logic [5:0] six_bit_negative(input logic [4:0] value);
    logic [5:0] abcdei;
    case (value)
      5'd0: abcdei = 6'b100111;
      5'd1: abcdei = 6'b011101;
      5'd2: abcdei = 6'b101101;
      5'd3: abcdei = 6'b110001;
      5'd4: abcdei = 6'b110101;
      5'd5: abcdei = 6'b101001;
      5'd6: abcdei = 6'b011001;
      5'd7: abcdei = 6'b111000;
      5'd8: abcdei = 6'b111001;
      5'd9: abcdei = 6'b100101;
      5'd10: abcdei = 6'b010101;
      5'd11: abcdei = 6'b110100;
      5'd12: abcdei = 6'b001101;
      5'd13: abcdei = 6'b101100;
      5'd14: abcdei = 6'b011100;
      5'd15: abcdei = 6'b010111;
      5'd16: abcdei = 6'b011011;
      5'd17: abcdei = 6'b100011;
      5'd18: abcdei = 6'b010011;
      5'd19: abcdei = 6'b110010;
      5'd20: abcdei = 6'b001011;
      5'd21: abcdei = 6'b101010;
      5'd22: abcdei = 6'b011010;
      5'd23: abcdei = 6'b111010;
      5'd24: abcdei = 6'b110011;
      5'd25: abcdei = 6'b100110;
      5'd26: abcdei = 6'b010110;
      5'd27: abcdei = 6'b110110;
      5'd28: abcdei = 6'b001110;
      5'd29: abcdei = 6'b101110;
      5'd30: abcdei = 6'b011110;
      default: abcdei = 6'b101011;
    endcase
    return {abcdei[0], abcdei[1], abcdei[2], abcdei[3], abcdei[4], abcdei[5]};
  endfunction

  function automatic logic [3:0] four_bit_negative(input logic [2:0] value, input logic alternate);
    logic [3:0] fghj;
    case (value)
      3'd0: fghj = 4'b1011;
      3'd1: fghj = 4'b1001;
      3'd2: fghj = 4'b0101;
      3'd3: fghj = 4'b1100;
      3'd4: fghj = 4'b1101;
      3'd5: fghj = 4'b1010;
      3'd6: fghj = 4'b0110;
      default: fghj = alternate ? 4'b0111 : 4'b1110;
    endcase
    return {fghj[0], fghj[1], fghj[2], fghj[3]};
  endfunction

  // result {running disparity after, code}, disparity 1 is positive
  function automatic logic [10:0] encode_8b10b(input logic [7:0] data, input logic control, input logic disparity);
    logic [5:0] low;
    logic [3:0] high;
    logic middle;
    logic alternate;
    int ones;

    if (control) begin
      if (disparity)
        return {1'b0, 10'b1010_000011};
      return {1'b1, 10'b0101_111100};
    end

    low = six_bit_negative(data[4:0]);
    ones = $countones(low);
    middle = disparity;
    if (disparity && (ones != 3 || data[4:0] == 5'd7))
      low = ~low;
    if (ones != 3)
      middle = ~disparity;

    alternate = 1'b0;
    if (!middle && (data[4:0] == 5'd17 || data[4:0] == 5'd18 || data[4:0] == 5'd20))
      alternate = 1'b1;
    if (middle && (data[4:0] == 5'd11 || data[4:0] == 5'd13 || data[4:0] == 5'd14))
      alternate = 1'b1;
    high = four_bit_negative(data[7:5], alternate);
    ones = $countones(high);
    if (middle && (ones != 2 || data[7:5] == 3'd3))
      high = ~high;
    if (ones != 2)
      return {~middle, high, low};
    return {middle, high, low};
  endfunction

  // sample content, as the reference model defines it
  function automatic int unsigned absolute_index(input int unsigned bfn, input int unsigned hfn,
                                                 input int unsigned sample);
    return (bfn * HFN_COUNT + hfn) * SAMPLES_PER_HYPERFRAME + sample;
  endfunction

  function automatic logic [29:0] iq_sample(input int unsigned g, input int unsigned a);
    int unsigned i_value;
    int unsigned q_value;
    i_value = ((a * 40503) ^ (a >> 13) ^ (g * 4099)) & 32'h7fff;
    q_value = ((a * 30011) ^ (a >> 11) ^ (g * 2053) ^ 32'h5555) & 32'h7fff;
    return {q_value[14:0], i_value[14:0]};
  endfunction

  // entry of AxC k at pos = {X, h}: {s3, s2, s1, s0}
  function automatic logic [119:0] entry_data(input int unsigned g, input int unsigned bfn, input int unsigned hfn,
                                              input int unsigned pos);
    logic [119:0] entry;
    for (int i = 0; i < 4; i++)
      entry[30*i +: 30] = iq_sample(g, absolute_index(bfn, hfn, 4 * pos + i));
    return entry;
  endfunction

  // hyperframe arithmetic
  function automatic void advance_hyperframe(inout int unsigned bfn, inout int unsigned hfn);
    if (hfn == HFN_COUNT - 1) begin
      hfn = 0;
      bfn = (bfn + 1) % BFN_COUNT;
    end
    else begin
      hfn = hfn + 1;
    end
  endfunction

  // ring header: type, hop, error, address
  function automatic logic [15:0] ring_header(input logic [1:0] kind, input logic [3:0] hop, input logic [7:0] address);
    return {kind, hop, 1'b0, 1'b0, address};
  endfunction

  // bench cases: a keyword and its values on each line, decimal, 0x hex or a range FIRST..LAST, with # starting a
  // comment. A case that cannot be read stops the run, so that no figure is ever taken from a default.
  typedef int case_values_t [$];

  bit case_broken = 1'b0;

  class case_file;
    string path;
    string keys [$];
    case_values_t rows [$];
    int line_numbers [$];
    bit taken [$];

    function new(input string file_path);
      int fd;
      int line;
      string text;
      path = file_path;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        stop(0, "cannot be opened");
        return;
      end
      line = 0;
      while ($fgets(text, fd) > 0) begin
        line++;
        parse(text, line);
      end
      $fclose(fd);
      if (keys.size() == 0)
        stop(0, "holds no figures");
    endfunction

    // the run goes on to the end of the time step, so only the first fault is shown and no verdict follows it
    function void stop(input int line, input string reason);
      if (case_broken)
        return;
      case_broken = 1'b1;
      if (line > 0)
        $display("BENCH FAIL case file %s line %0d: %s", path, line, reason);
      else
        $display("BENCH FAIL case file %s: %s", path, reason);
      $finish;
    endfunction

    function void parse(input string text, input int line);
      string words [$];
      case_values_t numbers;
      int first;
      int last;
      byte character;

      // words up to a comment
      last = text.len();
      foreach (text[i])
        if (text[i] == "#" && i < last)
          last = i;
      first = -1;
      for (int i = 0; i <= last; i++) begin
        character = (i < last) ? text[i] : 8'h20;
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          if (first >= 0)
            words.push_back(text.substr(first, i - 1));
          first = -1;
        end
        else if (first < 0) begin
          first = i;
        end
      end
      if (words.size() == 0)
        return;
      if (!is_word(words[0]))
        stop(line, $sformatf("%s is not a keyword", words[0]));

      for (int w = 1; w < words.size(); w++) begin
        int split;
        split = -1;
        for (int i = 0; i + 1 < words[w].len(); i++)
          if (words[w][i] == "." && words[w][i+1] == ".")
            split = i;
        if (split > 0) begin
          first = number(words[w].substr(0, split - 1), line);
          last = number(words[w].substr(split + 2, words[w].len() - 1), line);
          if (last < first)
            stop(line, $sformatf("range %s runs backwards", words[w]));
          for (int value = first; value <= last; value++)
            numbers.push_back(value);
        end
        else begin
          numbers.push_back(number(words[w], line));
        end
      end
      keys.push_back(words[0]);
      rows.push_back(numbers);
      line_numbers.push_back(line);
      taken.push_back(1'b0);
    endfunction

    function bit is_word(input string word);
      foreach (word[i])
        if (!((word[i] >= "a" && word[i] <= "z") || word[i] == "_" || (i > 0 && word[i] >= "0" && word[i] <= "9")))
          return 1'b0;
      return 1'b1;
    endfunction

    function int number(input string word, input int line);
      bit hex;
      int first;
      hex = word.len() > 2 && word.substr(0, 1) == "0x";
      first = hex ? 2 : ((word.len() > 1 && word[0] == "-") ? 1 : 0);
      if (word.len() == 0 || first >= word.len()) begin
        stop(line, $sformatf("%s is not a number", word));
        return 0;
      end
      for (int i = first; i < word.len(); i++)
        if (!((word[i] >= "0" && word[i] <= "9")
              || (hex && ((word[i] >= "a" && word[i] <= "f") || (word[i] >= "A" && word[i] <= "F"))))) begin
          stop(line, $sformatf("%s is not a number", word));
          return 0;
        end
      if (hex)
        return word.substr(2, word.len() - 1).atohex();
      return word.atoi();
    endfunction

    // every line of a keyword, each with exactly count values, or at least -count
    function int lines(input string key, input int count);
      int found;
      found = 0;
      foreach (keys[i])
        if (keys[i] == key) begin
          if (count >= 0 && rows[i].size() != count)
            stop(line_numbers[i], $sformatf("%s has %0d values, expected %0d", key, rows[i].size(), count));
          if (count < 0 && rows[i].size() < -count)
            stop(line_numbers[i], $sformatf("%s has %0d values, expected at least %0d", key, rows[i].size(), -count));
          taken[i] = 1'b1;
          found++;
        end
      return found;
    endfunction

    function int need(input string key, input int count);
      int found;
      found = lines(key, count);
      if (found == 0)
        stop(0, $sformatf("has no line %s", key));
      return found;
    endfunction

    // values of the index-th line of a keyword, padded to at least count once the case is broken
    function case_values_t line_values(input string key, input int index, input int count);
      int found;
      case_values_t result;
      found = 0;
      foreach (keys[i])
        if (keys[i] == key) begin
          if (found == index)
            result = rows[i];
          found++;
        end
      if (index >= found)
        stop(0, $sformatf("has no line %0d of %s", index + 1, key));
      if (case_broken)
        while (result.size() < count)
          result.push_back(0);
      return result;
    endfunction

    // the one line of a keyword, with exactly count values
    function case_values_t values(input string key, input int count);
      int found;
      found = need(key, count);
      if (found > 1)
        stop(0, $sformatf("has %0d lines %s, expected one", found, key));
      return line_values(key, 0, count);
    endfunction

    function int value(input string key);
      case_values_t result;
      result = values(key, 1);
      return result[0];
    endfunction

    // a line that the run did not read is a misspelt keyword or a figure of another case
    function void check_all_read();
      foreach (keys[i])
        if (!taken[i])
          stop(line_numbers[i], $sformatf("%s is not a figure of this case", keys[i]));
    endfunction
  endclass

endpackage
