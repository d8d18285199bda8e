// Tile binner bench case data

package tiler_tb_pkg;

  // Name the item types
  localparam int TYPE_END         = 0;
  localparam int TYPE_VERTEX      = 1;
  localparam int TYPE_PACKET      = 2;
  localparam int TYPE_CLIP_VERTEX = 3;
  localparam int TYPE_CLIP_PACKET = 4;
  localparam int TYPE_CLIP_BEAT   = 5;
  localparam int TYPE_IDLE        = 6;
  localparam int TYPE_MARKER      = 7;

  // Vertex aux flag: presented while the clipped triangle ahead waits for clip_valid
  localparam int AUX_EARLY = 8;

  // Packet aux flag: a held triangle that goes to the clipper after the answer ahead of it
  localparam int AUX_HELD_CLIP = 9;

  // Name the packet kinds
  localparam int KIND_TRIANGLE  = 0;
  localparam int KIND_LAST      = 2;
  localparam int KIND_MARKER    = 3;
  localparam int KIND_CONFIG    = 4;

  // Name the registers used
  localparam int REG_OFFSET_Z   = 'h05;
  localparam int REG_DONE_ADDR  = 'h16;
  localparam int REG_PASS_START = 'h17;
  localparam int REG_PASS_END   = 'h18;

  localparam longint MAX_OUTSTANDING = 64;
  localparam int PHASES = 8;

  // Hold the loaded case
  string        case_name = "";
  logic [143:0] items[$];
  logic [335:0] beats[$];
  int           beat_of[longint unsigned];
  int           end_index = 0;
  int           passes = 0;
  longint unsigned done_address[$];

  // Keep per-item waits and clip responses
  int first_wait[$];
  int second_wait[$];
  int third_wait[$];
  int response_end[$];
  int answer_start[$];
  int beat_start[$];
  int held_of[$];
  int early_clip[$];
  int early_vertex[$];
  int idle_items[$];
  int phase_item[1:PHASES] = '{default: -1};
  longint accepted_at[$];

  // Count items for reports
  int vertex_count = 0;
  int packet_count = 0;
  int clipped_count = 0;
  int early_count = 0;

  // Shape the slave and front end
  int     aw_gap = 0;
  int     w_gap = 0;
  int     b_latency_min = 1;
  int     b_latency_max = 1;
  longint b_hold_period = 0;
  longint b_hold_length = 0;
  int     clip_gap = 0;
  bit     idle_noise = 0;
  longint slverr_write = -1;
  longint decerr_write = -1;
  bit     completion_error = 0;
  bit     require_full = 0;

  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL: %s", reason);
    failed = 1;
    $finish;
  endfunction

  function automatic int item_type(int i);
    return int'(items[i][143:140]);
  endfunction

  function automatic logic [11:0] item_aux(int i);
    return items[i][139:128];
  endfunction

  function automatic logic [63:0] item_packet(int i);
    return items[i][63:0];
  endfunction

  function automatic int packet_kind(logic [63:0] packet);
    return int'(packet[63:61]);
  endfunction

  function automatic bit names_slots(logic [63:0] packet);
    return packet[63:61] < 3'(KIND_MARKER);
  endfunction

  function automatic bit is_vertex_state(logic [63:0] packet);
    return packet[63:61] == 3'd4 && packet[55:48] <= 8'(REG_OFFSET_Z);
  endfunction

  function automatic bit sendable(int i);
    int t = item_type(i);
    return t >= TYPE_VERTEX && t <= TYPE_CLIP_PACKET;
  endfunction

  function automatic bit is_vertex(int i);
    int t = item_type(i);
    return t == TYPE_VERTEX || t == TYPE_CLIP_VERTEX;
  endfunction

  // Read a fixed-width hex file
  function automatic void read_hex(string path, int digits, bit end_on_type, ref logic [335:0] lines[$]);
    int fd;
    int number;
    string line;
    logic [335:0] value;
    bit ended;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    number = 0;
    ended = 0;
    while ($fgets(line, fd) > 0) begin
      int length;
      number++;

      // Skip blank and comment lines
      length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r" ||
                            line[length-1] == " " || line[length-1] == "\t"))
        length--;
      if (length == 0) continue;
      if (length >= 2 && line[0] == "/" && line[1] == "/") continue;

      if (ended) begin
        fail($sformatf("%s line %0d follows the end line", path, number));
        break;
      end
      if (length != digits) begin
        fail($sformatf("%s line %0d has %0d characters, not %0d hex digits", path, number, length, digits));
        break;
      end
      for (int k = 0; k < length; k++) begin
        byte c = line[k];
        if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) begin
          fail($sformatf("%s line %0d is not hexadecimal", path, number));
          break;
        end
      end
      if (failed) break;

      value = '0;
      void'($sscanf(line.substr(0, length - 1), "%h", value));
      lines.push_back(value);
      if (end_on_type ? value[143:140] == 4'd0 : value == '0) ended = 1;
    end
    $fclose(fd);

    if (!failed && !ended) fail($sformatf("%s has no end line", path));
  endfunction

  // Read the case.txt counts
  function automatic void read_case_text(string path, output longint stated[string]);
    int fd;
    int number;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    number = 0;
    while ($fgets(line, fd) > 0) begin
      int length;
      int equals;
      string key;
      string value;
      number++;

      // Skip blank and comment lines
      length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r" ||
                            line[length-1] == " " || line[length-1] == "\t"))
        length--;
      if (length == 0 || line[0] == "#") continue;

      // Split key and value
      equals = -1;
      for (int k = 0; k < length; k++)
        if (line[k] == "=" && equals < 0) equals = k;
      if (equals <= 0 || equals == length - 1) begin
        fail($sformatf("%s line %0d is not key=value", path, number));
        break;
      end
      key = line.substr(0, equals - 1);
      value = line.substr(equals + 1, length - 1);
      for (int k = 0; k < value.len(); k++)
        if (value[k] < "0" || value[k] > "9") begin
          fail($sformatf("%s line %0d: %s is not a number", path, number, key));
          break;
        end
      stated[key] = longint'(value.atoi());
    end
    $fclose(fd);
  endfunction

  // Check the order and find waits
  function automatic void analyse_items();
    int last_vertex[128];
    int last_packet[128];
    int last_state;
    int response_of;
    int released[$];
    int first_clip;
    int beats_seen;
    bit in_pass;
    longint unsigned done_register;

    foreach (last_vertex[s]) begin
      last_vertex[s] = -1;
      last_packet[s] = -1;
    end
    last_state = -1;
    response_of = -1;
    first_clip = -1;
    beats_seen = 3;
    in_pass = 0;
    done_register = 0;
    passes = 0;
    end_index = -1;
    for (int p = 1; p <= PHASES; p++) phase_item[p] = -1;

    for (int i = 0; i < items.size(); i++) begin
      int t = item_type(i);
      logic [63:0] packet = item_packet(i);
      first_wait.push_back(-1);
      second_wait.push_back(-1);
      third_wait.push_back(-1);
      response_end.push_back(-1);
      answer_start.push_back(-1);
      beat_start.push_back(-1);
      held_of.push_back(-1);
      early_clip.push_back(-1);
      early_vertex.push_back(-1);
      accepted_at.push_back(-1);

      // Check the three clip beats
      if (beats_seen < 3) begin
        if (t != TYPE_CLIP_BEAT) begin
          fail($sformatf("stim item %0d: triangle %0d has %0d expected clip beats, not 3", i, response_of, beats_seen));
          return;
        end
        if (item_aux(i)[1] != (beats_seen == 2)) begin
          fail($sformatf("stim item %0d: clip_last is wrong for beat %0d", i, beats_seen));
          return;
        end
        beats_seen++;
        continue;
      end
      // Give the beats to the triangle ahead, or to the held triangle that the answer ahead releases
      if (t == TYPE_CLIP_BEAT) begin
        if (i > 0 && item_type(i - 1) == TYPE_PACKET && packet_kind(item_packet(i - 1)) == KIND_TRIANGLE &&
            !item_aux(i - 1)[AUX_HELD_CLIP])
          response_of = i - 1;
        else if (i > 0 && item_type(i - 1) == TYPE_CLIP_PACKET && response_of >= 0 && response_end[response_of] == i - 1 &&
                 released.size() > 0)
          response_of = released.pop_front();
        else begin
          fail($sformatf("stim item %0d: clip beat does not follow a triangle or the answer that releases one", i));
          return;
        end
        beat_start[response_of] = i;
        response_end[response_of] = -2;
        if (first_clip < 0) first_clip = response_of;
        beats_seen = 1;
        if (item_aux(i)[1]) begin
          fail($sformatf("stim item %0d: clip_last on the first beat", i));
          return;
        end
        continue;
      end

      // Check the clip response, which triangles and vertices of the front end's own held behind the
      // clipped one may precede
      if (response_of >= 0 && response_end[response_of] == -2) begin
        if (t == TYPE_CLIP_VERTEX || t == TYPE_CLIP_PACKET) begin
          if (answer_start[response_of] < 0) answer_start[response_of] = i;
        end else if (answer_start[response_of] >= 0 ||
                     !(t == TYPE_PACKET && packet_kind(packet) == KIND_TRIANGLE ||
                       t == TYPE_VERTEX && !item_aux(i)[AUX_EARLY])) begin
          fail($sformatf("stim item %0d: triangle %0d has no last piece or marker", i, response_of));
          return;
        end else if (t == TYPE_VERTEX)
          held_of[i] = response_of;
        else if (item_aux(i)[AUX_HELD_CLIP])
          released.push_back(i);
      end else if (t == TYPE_CLIP_VERTEX || t == TYPE_CLIP_PACKET) begin
        fail($sformatf("stim item %0d: clip response outside a clipped triangle", i));
        return;
      end else if (t == TYPE_PACKET && item_aux(i)[AUX_HELD_CLIP]) begin
        fail($sformatf("stim item %0d: held clipped triangle outside a clip", i));
        return;
      end

      case (t)
        TYPE_END: begin
          end_index = i;
          break;
        end

        TYPE_VERTEX, TYPE_CLIP_VERTEX: begin
          int s = int'(item_aux(i)[6:0]);
          first_wait[i] = last_vertex[s];
          second_wait[i] = last_packet[s];
          third_wait[i] = last_state;
          last_vertex[s] = i;
          vertex_count++;

          // Tie an early vertex to the first clipped triangle since the front end's previous vertex,
          // with a state write after the last one's answer
          if (item_aux(i)[AUX_EARLY]) begin
            if (t != TYPE_VERTEX || first_clip < 0 || last_state < response_end[response_of] ||
                early_vertex[first_clip] >= 0) begin
              fail($sformatf("stim item %0d: early vertex without its own clipped triangle and a vertex-state write after its answer", i));
              return;
            end
            early_clip[i] = first_clip;
            early_vertex[first_clip] = i;
            early_count++;
          end
          if (t == TYPE_VERTEX) first_clip = -1;
        end

        TYPE_PACKET, TYPE_CLIP_PACKET: begin
          int kind = packet_kind(packet);
          packet_count++;
          if (t == TYPE_CLIP_PACKET && (kind < 1 || kind > 3)) begin
            fail($sformatf("stim item %0d: clip response packet of kind %0d", i, kind));
            return;
          end
          if (names_slots(packet)) begin
            first_wait[i] = last_vertex[packet[6:0]];
            second_wait[i] = last_vertex[packet[13:7]];
            third_wait[i] = last_vertex[packet[20:14]];
            last_packet[packet[6:0]] = i;
            last_packet[packet[13:7]] = i;
            last_packet[packet[20:14]] = i;
          end
          if (is_vertex_state(packet)) last_state = i;
          if (kind == KIND_CONFIG) begin
            case (int'(packet[55:48]))
              REG_DONE_ADDR: done_register = longint'(packet[31:0]);
              REG_PASS_START: in_pass = 1;
              REG_PASS_END: if (in_pass) begin
                in_pass = 0;
                passes++;
                done_address.push_back(done_register << 8);
              end
              default: ;
            endcase
          end
          if (t == TYPE_CLIP_PACKET && (kind == KIND_LAST || kind == KIND_MARKER)) begin
            response_end[response_of] = i;
            clipped_count++;
          end
        end

        TYPE_IDLE: idle_items.push_back(i);

        TYPE_MARKER: begin
          int phase = int'(item_aux(i)[7:0]);
          if (phase < 1 || phase > PHASES) begin
            fail($sformatf("stim item %0d: marker of phase %0d", i, phase));
            return;
          end
          phase_item[phase] = i;
        end

        default: begin
          fail($sformatf("stim item %0d: unknown type %0d", i, t));
          return;
        end
      endcase
    end

    if (beats_seen < 3 || (response_of >= 0 && response_end[response_of] == -2) || released.size() > 0)
      fail("stim ends inside a clipped triangle");
  endfunction

  // Index the image beats
  function automatic void analyse_beats();
    for (int i = 0; i + 1 < beats.size(); i++) begin
      longint unsigned address = longint'(beats[i][335:288]);
      if (address[4:0] != 0 || address >= (64'd1 << 40)) begin
        fail($sformatf("image line %0d: address 0x%0h is not a 40-bit beat address", i + 1, address));
        return;
      end
      if (beats[i][287:256] == 0) begin
        fail($sformatf("image line %0d: empty mask", i + 1));
        return;
      end
      if (beat_of.exists(address >> 5)) begin
        fail($sformatf("image line %0d: address 0x%0h listed twice", i + 1, address));
        return;
      end
      beat_of[address >> 5] = i;
    end
  endfunction

  function automatic void load_case(string directory, string name);
    logic [335:0] lines[$];
    longint stated[string];

    case_name = name;
    read_hex({directory, "/", name, "/stim.hex"}, 36, 1, lines);
    if (failed) return;
    foreach (lines[i]) items.push_back(lines[i][143:0]);
    read_hex({directory, "/", name, "/image.hex"}, 84, 0, beats);
    if (failed) return;
    read_case_text({directory, "/", name, "/case.txt"}, stated);
    if (failed) return;
    foreach (stated[key])
      if (key != "items" && key != "beats" && key != "passes")
        $display("case.txt: %s=%0d not used", key, stated[key]);
    if (!stated.exists("items") || !stated.exists("beats") || !stated.exists("passes")) begin
      fail("case.txt lacks items, beats or passes");
      return;
    end
    if (stated["items"] != longint'(items.size()))
      fail($sformatf("case.txt states %0d items, stim.hex has %0d lines", stated["items"], items.size()));
    if (stated["beats"] != longint'(beats.size()))
      fail($sformatf("case.txt states %0d beats, image.hex has %0d lines", stated["beats"], beats.size()));

    analyse_items();
    if (failed) return;
    analyse_beats();
    if (failed) return;

    if (stated["passes"] != longint'(passes))
      fail($sformatf("case.txt states %0d passes, the stimulus has %0d", stated["passes"], passes));
    for (int p = 0; p < passes; p++)
      for (int q = 0; q < p; q++)
        if (done_address[p] == done_address[q])
          fail($sformatf("passes %0d and %0d share the completion record address 0x%0h", q, p, done_address[p]));
    for (int p = 0; p < passes; p++)
      if (!beat_of.exists(done_address[p] >> 5))
        fail($sformatf("the image has no completion record for pass %0d at 0x%0h", p, done_address[p]));

    $display("case %s loaded: %0d items (%0d vertices, %0d packets, %0d clipped triangles, %0d idles, %0d early vertices), %0d beats, %0d passes",
             name, end_index, vertex_count, packet_count, clipped_count, idle_items.size(),
             early_count, beats.size() - 1, passes);
  endfunction

endpackage
