// ============================================================================
// tester_tb.sv : tester pattern player for the routed netlist
// ============================================================================

`timescale 1ns / 1ps

module tester_tb;

  localparam int SHOWN   = 10;
  localparam int INPUTS  = 16;
  localparam int OUTPUTS = 9;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic [INPUTS-1:0] driven;
  logic              clk;
  logic              pclk;
  logic              me_prev_valid;
  logic [31:0]       me_prev_data;
  logic              me_next_valid;
  logic [31:0]       me_next_data;
  logic              out_ready;
  logic [11:0]       apb_addr;
  logic              apb_sel;
  logic              apb_enable;
  logic              apb_write;
  logic [31:0]       apb_wdata;

  wire  [7:0]        scan_out;
  wire               jtag_tdo;
  wire               me_prev_ready;
  wire               me_next_ready;
  wire               out_valid;
  wire  [31:0]       out_data;
  wire  [31:0]       apb_rdata;
  wire               apb_ready;
  wire               apb_slverr;
  wire [OUTPUTS-1:0] observed = {jtag_tdo, scan_out};

  myrtle_vfi dut (
    .clk           (clk),
    .rst_n         (driven[3]),
    .me_prev_valid (me_prev_valid),
    .me_prev_ready (me_prev_ready),
    .me_prev_data  (me_prev_data),
    .me_next_valid (me_next_valid),
    .me_next_ready (me_next_ready),
    .me_next_data  (me_next_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .pclk          (pclk),
    .presetn       (driven[4]),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .tck           (driven[0]),
    .jtag_trst_n   (driven[5]),
    .jtag_tms      (driven[6]),
    .jtag_tdi      (driven[7]),
    .jtag_tdo      (jtag_tdo),
    .scan_in       (driven[15:8]),
    .scan_out      (scan_out),
    .scan_en       (driven[2]),
    .test_mode     (driven[1])
  );

  // Restart probe of the timed runs, generated from the netlist
`ifdef RESTART_PROBE
  restart_probe u_restart_probe ();
`endif

  // --------------------------------------------------------------------------
  // Pin names
  // --------------------------------------------------------------------------

  int input_index [string];
  int output_index [string];

  initial begin
    input_index["tck"]         = 0;
    input_index["test_mode"]   = 1;
    input_index["scan_en"]     = 2;
    input_index["rst_n"]       = 3;
    input_index["presetn"]     = 4;
    input_index["jtag_trst_n"] = 5;
    input_index["jtag_tms"]    = 6;
    input_index["jtag_tdi"]    = 7;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      input_index[$sformatf("scan_in[%0d]", bit_index)]   = 8 + bit_index;
      output_index[$sformatf("scan_out[%0d]", bit_index)] = bit_index;
    end
    output_index["jtag_tdo"] = 8;
  end

  // Held inputs take one level for the whole file
  function automatic bit hold(string name, int value);
    case (name)
      "clk":                clk           = value[0];
      "pclk":               pclk          = value[0];
      "me_prev_valid":      me_prev_valid = value[0];
      "me_prev_data[31:0]": me_prev_data  = value;
      "me_next_valid":      me_next_valid = value[0];
      "me_next_data[31:0]": me_next_data  = value;
      "out_ready":          out_ready     = value[0];
      "apb_addr[11:0]":     apb_addr      = value[11:0];
      "apb_sel":            apb_sel       = value[0];
      "apb_enable":         apb_enable    = value[0];
      "apb_write":          apb_write     = value[0];
      "apb_wdata[31:0]":    apb_wdata     = value;
      default:              return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Pattern file
  // --------------------------------------------------------------------------

  string pattern_path;
  string pattern_name = "unknown";
  int    file;
  int    line_number;
  int    errors;

  // Columns: a pin index, and whether it is an output
  int    column_pin [$];
  bit    column_out [$];
  string column_name [$];
  int    tck_column = -1;

  real   period      = 0.0;
  real   rise_at     = -1.0;
  real   fall_at     = -1.0;
  real   drive_at    = -1.0;
  real   strobe_at   = -1.0;
  real   clock_mhz   = 0.0;
  int    declared    = -1;

  longint cycles;
  longint compares;
  longint mismatches;

  task automatic file_error(string text);
    errors++;
    $display("tester: %s line %0d: %s", pattern_path, line_number, text);
  endtask

  function automatic string strip(string text);
    int first;
    int last;
    first = 0;
    last  = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  // Header lines up to VECTORS. Returns 0 at the end of the file.
  task automatic read_header(output bit found);
    string line;
    string keyword;
    string name;
    string direction;
    string form;
    real   first_time;
    real   second_time;
    int    value;

    found = 1'b0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      case (keyword)
        "FORMAT": begin
          if (line != "FORMAT    vfi-cycle 1")
            file_error($sformatf("unknown format '%s'", line));
        end
        "PATTERN":
          void'($sscanf(line, "PATTERN %s", pattern_name));
        "TIMESET": begin
          if ($sscanf(line, "TIMESET period %f ns", period) != 1)
            file_error("unreadable TIMESET");
        end
        "SIGNAL": begin
          if ($sscanf(line, "SIGNAL %s %s %s", name, direction, form) != 3) begin
            file_error("unreadable SIGNAL");
          end else if (direction == "in" && input_index.exists(name)) begin
            column_pin.push_back(input_index[name]);
            column_out.push_back(1'b0);
            column_name.push_back(name);
            if (form == "pulse") begin
              if (name != "tck" || $sscanf(line, "SIGNAL %s in pulse rise %f ns fall %f ns", name, first_time,
                                           second_time) != 3)
                file_error("only tck can pulse, with a rise and a fall time");
              tck_column = column_pin.size() - 1;
              rise_at    = first_time;
              fall_at    = second_time;
            end else if (form == "drive" && $sscanf(line, "SIGNAL %s in drive %f ns", name, first_time) == 2) begin
              if (drive_at >= 0.0 && first_time != drive_at)
                file_error("every input must be driven at the same time");
              drive_at = first_time;
            end else begin
              file_error($sformatf("unknown input format '%s'", form));
            end
          end else if (direction == "out" && output_index.exists(name)) begin
            column_pin.push_back(output_index[name]);
            column_out.push_back(1'b1);
            column_name.push_back(name);
            if (form != "strobe" || $sscanf(line, "SIGNAL %s out strobe %f ns", name, first_time) != 2)
              file_error("outputs take a strobe time");
            else if (strobe_at >= 0.0 && first_time != strobe_at)
              file_error("every output must be strobed at the same time");
            strobe_at = first_time;
          end else begin
            file_error($sformatf("no device pin %s %s", direction, name));
          end
        end
        "CLOCK": begin
          if ($sscanf(line, "CLOCK %s in free %f MHz", name, clock_mhz) != 2 || name != "clk")
            file_error("only clk can run free");
        end
        "HOLD": begin
          if ($sscanf(line, "HOLD %s in %d", name, value) != 2 || !hold(name, value))
            file_error($sformatf("cannot hold '%s'", line));
        end
        "IGNORE": ;
        "CYCLES":
          void'($sscanf(line, "CYCLES %d", declared));
        "VECTORS": begin
          found = 1'b1;
          return;
        end
        default:
          file_error($sformatf("unknown keyword '%s'", keyword));
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // One tester cycle
  // --------------------------------------------------------------------------

  task automatic apply(string states, longint count);
    logic expected;
    for (longint repeat_index = 0; repeat_index < count; repeat_index++) begin
      if (tck_column >= 0)
        driven[0] = states[tck_column] == "1";
      #(drive_at - rise_at);
      for (int column = 0; column < states.len(); column++)
        if (!column_out[column] && column != tck_column)
          driven[column_pin[column]] = states[column] == "1";
      #(fall_at - drive_at);
      driven[0] = 1'b0;
      #(strobe_at - fall_at);
      for (int column = 0; column < states.len(); column++) begin
        if (column_out[column] && states[column] != "X") begin
          expected = states[column] == "H";
          compares++;
          if (observed[column_pin[column]] !== expected) begin
            mismatches++;
            if (mismatches <= SHOWN) begin
              $display("mismatch: cycle %0d line %0d %s: %b, expected %s", cycles, line_number, column_name[column],
                       observed[column_pin[column]], states.substr(column, column));
            end
          end
        end
      end
      #(period - strobe_at + rise_at);
      cycles++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  task automatic read_vectors(output bit ended);
    string  line;
    string  states;
    longint count;
    int     start;
    byte    character;

    ended = 1'b0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line == "END") begin
        ended = 1'b1;
        return;
      end

      count = 1;
      start = 0;
      if (line[0] == "R") begin
        count = 0;
        start = 1;
        while (start < line.len() && line[start] >= "0" && line[start] <= "9") begin
          count = count * 10 + (line[start] - "0");
          start++;
        end
        if (count < 1) begin
          file_error("bad repeat count");
          return;
        end
      end

      states = "";
      for (int index = start; index < line.len(); index++) begin
        character = line[index];
        if (character == " ")
          continue;
        if (!(character inside {"0", "1", "L", "H", "X"})) begin
          file_error($sformatf("bad character '%c'", character));
          return;
        end
        states = {states, string'(character)};
      end
      if (states.len() != column_pin.size()) begin
        file_error($sformatf("%0d states for %0d signals", states.len(), column_pin.size()));
        return;
      end
      apply(states, count);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    bit  found;
    bit  ended;
    real tester_us;
    real clock_start;
    real clock_period;
    real settle;

    driven     = '0;
    clk        = 1'b0;
    pclk       = 1'b0;
    errors     = 0;
    cycles     = 0;
    compares   = 0;
    mismatches = 0;
    #0;

    if (!$value$plusargs("patterns=%s", pattern_path))
      $fatal(1, "TESTER unknown FAIL: no +patterns=FILE");
    file = $fopen(pattern_path, "r");
    if (file == 0)
      $fatal(1, "TESTER unknown FAIL: %s not found", pattern_path);

    read_header(found);
    if (!found)
      file_error("no VECTORS line");
    if (period <= 0.0 || tck_column < 0 || drive_at < 0.0 || strobe_at < 0.0)
      file_error("timing set incomplete");
    else if (!(rise_at <= drive_at && drive_at <= fall_at && fall_at <= strobe_at && strobe_at < period))
      file_error("edges out of order in the timing set");

    // A timed run holds every pin low, resets asserted and clocks stopped, before the free clock starts and the
    // first vector, so that the nets leave their unknown start before any clock edge arrives, as on a tester
    // before the pattern starts. tck stays unknown for the first half of that time: its inverted branch would
    // otherwise rise from unknown while the resets clear the falling-edge TAP registers' scan inputs, which the
    // models report as a setup violation.
    if (!$value$plusargs("settle=%f", settle))
      settle = 0.0;
    if (settle > 0.0) begin
      driven[0] = 1'bx;
      #(settle / 2.0);
      driven[0] = 1'b0;
      #(settle / 2.0);
    end

    // The free-running clock starts in the first tester cycle, off the tck grid. Timed runs move its start to
    // place a crossing on a chosen edge, and a bad case cuts its period.
    if (!$value$plusargs("clk_start=%f", clock_start))
      clock_start = 3.1;
    if (clock_mhz > 0.0 && !$value$plusargs("clk_period=%f", clock_period))
      clock_period = 1000.0 / clock_mhz;
    // Each edge is placed from the start, so that rounding to the time precision never builds up.
    if (clock_mhz > 0.0) begin
      fork
        begin
          longint  half;
          realtime origin;
          half   = 0;
          origin = $realtime + clock_start;
          #(clock_start);
          forever begin
            clk = ~clk;
            half++;
            #(origin + half * clock_period / 2.0 - $realtime);
          end
        end
      join_none
    end

    ended = 1'b0;
    if (errors == 0) begin
      #(rise_at);
      read_vectors(ended);
    end
    $fclose(file);
    if (!ended)
      file_error("no END line");
    if (cycles != declared)
      file_error($sformatf("%0d cycles applied, header declares %0d", cycles, declared));
    if (compares == 0)
      file_error("no output compared");

    tester_us = cycles * period / 1000.0;
    if (errors == 0 && mismatches == 0) begin
      $display("TESTER %s PASS %0d cycles, %0d compares, tester time %.3f us", pattern_name, cycles, compares,
               tester_us);
      $finish;
    end
    $display("TESTER %s FAIL %0d mismatches of %0d compares, %0d file errors, %0d cycles, tester time %.3f us",
             pattern_name, mismatches, compares, errors, cycles, tester_us);
    $fatal(1, "tester pattern failed");
  end

endmodule
