// ---------------------------------------------------------------------------
// sce_tb_scene.sv : scene rendering and expected star lists
// ---------------------------------------------------------------------------
package sce_tb_scene;

  localparam int LINE_PIXELS = 1024;
  localparam int IMAGE_WIDTH = 4096;
  localparam int MAX_LINES   = 4096;

  // =========================================================================
  // Text helpers
  // =========================================================================

  function automatic void split_words(input string text, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text[i];
      if (character == "#") break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic bit is_number(input string word);
    if (word.len() == 0) return 0;
    for (int i = 0; i < word.len(); i++) begin
      if (i == 0 && word[i] == "-" && word.len() > 1) continue;
      if (word[i] < "0" || word[i] > "9") return 0;
    end
    return 1;
  endfunction

  function automatic longint to_number(input string word);
    longint value;
    bit negative;
    value = 0;
    negative = 0;
    for (int i = 0; i < word.len(); i++) begin
      if (i == 0 && word[i] == "-") negative = 1;
      else value = value * 10 + longint'(word[i] - "0");
    end
    return negative ? -value : value;
  endfunction

  // =========================================================================
  // Scene
  // =========================================================================

  typedef enum int {SPOT, RECT, DOT} object_kind_t;

  typedef struct {
    object_kind_t kind;
    int           frame;
    int           x0;
    int           y0;
    int           x1;
    int           y1;
    int           cx;
    int           cy;
    int           value;
    int           radius;
  } object_t;

  typedef struct {
    int frame;
    int line;
    int stripe;
    int count;
  } short_event_t;

  class scene_file;
    string        path;
    string        problem;

    int           frames;
    int           rows;
    int           offset;
    int           bin_shift;
    int           bg_init;
    int           blank;
    int           start[4];
    int           sky_level;
    int           sky_gx;
    int           sky_gy;
    int           noise_amp;
    int unsigned  noise_seed;

    object_t      objects[$];
    int           early_line[int];
    short_event_t shorts[$];
    int           skew_start[int];
    int           gap_cycles[int];

    // objects crossing each line, keyed by frame * MAX_LINES + line
    int           line_objects[int][$];
    int           prepared_frames;

    logic [11:0]  line_pixels[4][2 * LINE_PIXELS];

    function new();
      frames = 0;
      rows = 2;
      offset = 16;
      bin_shift = 0;
      bg_init = 0;
      blank = 99;
      foreach (start[k]) start[k] = 0;
      sky_level = 0;
      sky_gx = 0;
      sky_gy = 0;
      noise_amp = 0;
      noise_seed = 0;
      prepared_frames = 0;
      problem = "";
    endfunction

    function automatic int lines_per_frame();
      return 128 * rows;
    endfunction

    // lines sent by the source for frame f (an early marker cuts the frame)
    function automatic int lines_sent(int f);
      if (early_line.exists(f)) return early_line[f];
      return lines_per_frame();
    endfunction

    function automatic bit has_early(int f);
      return early_line.exists(f);
    endfunction

    function automatic int stripe_start(int f, int k);
      if (skew_start.exists(f * 4 + k)) return skew_start[f * 4 + k];
      if (skew_start.exists(-4 + k)) return skew_start[-4 + k];
      return start[k];
    endfunction

    function automatic int idle_before(int f);
      if (gap_cycles.exists(f)) return gap_cycles[f];
      if (gap_cycles.exists(-1)) return gap_cycles[-1];
      return (f == 0) ? 0 : blank;
    endfunction

    function automatic int short_count(int f, int line, int stripe);
      foreach (shorts[i]) begin
        if ((shorts[i].frame == f || shorts[i].frame == -1) && shorts[i].line == line && shorts[i].stripe == stripe)
          return shorts[i].count;
      end
      return LINE_PIXELS;
    endfunction

    function automatic bit has_events();
      return early_line.size() != 0 || shorts.size() != 0 || skew_start.size() != 0;
    endfunction

    // =======================================================================
    // Parser
    // =======================================================================

    function automatic bit load(string file_name);
      int    handle;
      int    line_number;
      string text;
      string words[$];
      longint values[$];

      path = file_name;
      handle = $fopen(file_name, "r");
      if (handle == 0) begin
        problem = $sformatf("cannot open %s", file_name);
        return 0;
      end
      line_number = 0;
      while (!$feof(handle)) begin
        text = "";
        if ($fgets(text, handle) == 0) break;
        line_number++;
        split_words(text, words);
        if (words.size() == 0) continue;
        values.delete();
        for (int i = 1; i < words.size(); i++) begin
          if (is_number(words[i])) values.push_back(to_number(words[i]));
        end
        if (!parse_directive(words, values)) begin
          problem = $sformatf("%s:%0d: cannot read '%s'", file_name, line_number, text);
          $fclose(handle);
          return 0;
        end
      end
      $fclose(handle);
      if (frames < 1 || rows < 2 || rows > 32) begin
        problem = $sformatf("%s: no usable config line", file_name);
        return 0;
      end
      return 1;
    endfunction

    function automatic bit parse_directive(ref string words[$], ref longint values[$]);
      object_t item;
      string   keyword;
      keyword = words[0];

      if (keyword == "config" && values.size() == 5 && words.size() == 6) begin
        frames = int'(values[0]);
        rows = int'(values[1]);
        offset = int'(values[2]);
        bin_shift = int'(values[3]);
        bg_init = int'(values[4]);
        return 1;
      end

      if (keyword == "timing" && values.size() == 5 && words.size() == 6) begin
        blank = int'(values[0]);
        for (int k = 0; k < 4; k++) start[k] = int'(values[k + 1]);
        return 1;
      end

      if (keyword == "sky" && values.size() == 3 && words.size() == 4) begin
        sky_level = int'(values[0]);
        sky_gx = int'(values[1]);
        sky_gy = int'(values[2]);
        return 1;
      end

      if (keyword == "noise" && values.size() == 2 && words.size() == 3) begin
        noise_amp = int'(values[0]);
        noise_seed = 32'(values[1]);
        return 1;
      end

      if (keyword == "spot" && values.size() == 5 && words.size() == 6) begin
        item.kind = SPOT;
        item.frame = int'(values[0]);
        item.cx = int'(values[1]);
        item.cy = int'(values[2]);
        item.value = int'(values[3]);
        item.radius = int'(values[4]);
        item.x0 = item.cx - item.radius;
        item.x1 = item.cx + item.radius;
        item.y0 = item.cy - item.radius;
        item.y1 = item.cy + item.radius;
        objects.push_back(item);
        return 1;
      end

      if (keyword == "rect" && values.size() == 6 && words.size() == 7) begin
        item.kind = RECT;
        item.frame = int'(values[0]);
        item.x0 = int'(values[1]);
        item.y0 = int'(values[2]);
        item.x1 = int'(values[3]);
        item.y1 = int'(values[4]);
        item.value = int'(values[5]);
        item.cx = 0;
        item.cy = 0;
        item.radius = 0;
        objects.push_back(item);
        return 1;
      end

      if (keyword == "dot" && values.size() == 4 && words.size() == 5) begin
        item.kind = DOT;
        item.frame = int'(values[0]);
        item.x0 = int'(values[1]);
        item.y0 = int'(values[2]);
        item.x1 = item.x0;
        item.y1 = item.y0;
        item.value = int'(values[3]);
        item.cx = item.x0;
        item.cy = item.y0;
        item.radius = 0;
        objects.push_back(item);
        return 1;
      end

      if (keyword == "event" && words.size() >= 3 && is_number(words[1])) begin
        int    f;
        string kind;
        f = int'(to_number(words[1]));
        kind = words[2];
        if (kind == "early" && words.size() == 4 && values.size() == 2) begin
          early_line[f] = int'(values[1]);
          return 1;
        end
        if (kind == "short" && words.size() == 6 && values.size() == 4) begin
          short_event_t event_item;
          event_item.frame = f;
          event_item.line = int'(values[1]);
          event_item.stripe = int'(values[2]);
          event_item.count = int'(values[3]);
          shorts.push_back(event_item);
          return 1;
        end
        if (kind == "skew" && words.size() == 7 && values.size() == 5) begin
          for (int k = 0; k < 4; k++) skew_start[f * 4 + k] = int'(values[k + 1]);
          return 1;
        end
        if (kind == "gap" && words.size() == 4 && values.size() == 2) begin
          gap_cycles[f] = int'(values[1]);
          return 1;
        end
      end
      return 0;
    endfunction

    // =======================================================================
    // Rendering
    // =======================================================================

    // Object lists are built per line once, so that a line costs the sky,
    // the noise and only the objects that cross it.
    function automatic void prepare(int frame_count);
      for (int f = prepared_frames; f < frame_count; f++) begin
        foreach (objects[i]) begin
          if (objects[i].frame != f && objects[i].frame != -1) continue;
          for (int y = objects[i].y0; y <= objects[i].y1; y++) begin
            if (y < 0 || y >= MAX_LINES) continue;
            line_objects[f * MAX_LINES + y].push_back(i);
          end
        end
      end
      if (frame_count > prepared_frames) prepared_frames = frame_count;
    endfunction

    function automatic int unsigned noise_hash(int unsigned x, int unsigned y, int unsigned f);
      int unsigned h;
      h = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ (f * 32'hC2B2AE3D) ^ noise_seed;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A2D39;
      h = h ^ (h >> 15);
      return h;
    endfunction

    // Fills line_pixels[stripe][0..count-1]. Pixels past column 1023 of a long
    // line repeat the line from its start.
    function automatic void render(int f, int y, int stripe, int count);
      int     sums[LINE_PIXELS];
      int     base_x;
      longint sky_row;
      int     key;

      if (f >= prepared_frames) prepare(f + 1);
      base_x = stripe * LINE_PIXELS;
      sky_row = longint'(sky_gy) * y;
      for (int c = 0; c < LINE_PIXELS; c++) begin
        longint sky;
        int x;
        x = base_x + c;
        sky = sky_level + ((longint'(sky_gx) * x + sky_row) >>> 12);
        sums[c] = int'(sky);
        if (noise_amp > 0)
          sums[c] += int'(noise_hash(x, y, f) % (noise_amp + 1));
      end

      key = f * MAX_LINES + y;
      if (line_objects.exists(key)) begin
        int crossing[$];
        crossing = line_objects[key];
        foreach (crossing[n]) begin
          object_t item;
          int      first;
          int      last;
          item = objects[crossing[n]];
          first = (item.x0 > base_x) ? item.x0 : base_x;
          last = (item.x1 < base_x + LINE_PIXELS - 1) ? item.x1 : base_x + LINE_PIXELS - 1;
          for (int x = first; x <= last; x++) begin
            if (item.kind == SPOT) begin
              int distance;
              distance = ((x > item.cx) ? x - item.cx : item.cx - x) + ((y > item.cy) ? y - item.cy : item.cy - y);
              if (distance <= item.radius && distance < 31)
                sums[x - base_x] += item.value >>> distance;
            end else begin
              sums[x - base_x] += item.value;
            end
          end
        end
      end

      for (int c = 0; c < count && c < 2 * LINE_PIXELS; c++) begin
        int value;
        value = sums[c % LINE_PIXELS];
        if (value > 4095) value = 4095;
        if (value < 0) value = 0;
        line_pixels[stripe][c] = 12'(value);
      end
    endfunction
  endclass

  // =========================================================================
  // Expected lists
  // =========================================================================

  class expected_list;
    int     frame;
    bit     valid;
    int     count;
    int     dropped;
    bit     overflow;
    longint flux[$];
    longint y[$];
    longint x[$];
  endclass

  class expect_file;
    string        path;
    string        problem;
    expected_list lists[$];
    int           medians;
    int           median_value[string];

    function automatic bit load(string file_name);
      int           handle;
      int           line_number;
      string        text;
      string        words[$];
      expected_list current;

      path = file_name;
      medians = 0;
      handle = $fopen(file_name, "r");
      if (handle == 0) begin
        problem = $sformatf("cannot open %s", file_name);
        return 0;
      end
      line_number = 0;
      current = null;
      while (!$feof(handle)) begin
        bit numeric;
        text = "";
        if ($fgets(text, handle) == 0) break;
        line_number++;
        split_words(text, words);
        if (words.size() == 0) continue;
        numeric = 1;
        for (int i = 1; i < words.size(); i++) begin
          if (!is_number(words[i]) && !(words[0] == "frame" && i % 2 == 0)) numeric = 0;
        end

        if (words[0] == "frame" && words.size() == 8 && numeric && words[2] == "valid"
            && words[4] == "count" && words[6] == "dropped") begin
          current = new();
          current.frame = int'(to_number(words[1]));
          current.valid = to_number(words[3]) != 0;
          current.count = int'(to_number(words[5]));
          current.dropped = int'(to_number(words[7]));
          current.overflow = 0;
          lists.push_back(current);
        end else if (words[0] == "overflow" && words.size() == 2 && numeric && current != null
                     && to_number(words[1]) == current.frame) begin
          current.overflow = 1;
        end else if (words[0] == "star" && words.size() == 4 && numeric && current != null) begin
          current.flux.push_back(to_number(words[1]));
          current.y.push_back(to_number(words[2]));
          current.x.push_back(to_number(words[3]));
        end else if (words[0] == "median" && words.size() == 5 && numeric) begin
          median_value[$sformatf("%s %s %s", words[1], words[2], words[3])] = int'(to_number(words[4]));
          medians++;
        end else begin
          problem = $sformatf("%s:%0d: cannot read '%s'", file_name, line_number, text);
          $fclose(handle);
          return 0;
        end
      end
      $fclose(handle);

      foreach (lists[i]) begin
        if (lists[i].flux.size() < lists[i].count) begin
          problem = $sformatf("%s: frame %0d lists %0d stars for count %0d", file_name,
                              lists[i].frame, lists[i].flux.size(), lists[i].count);
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // =========================================================================
  // Expected partition records
  // =========================================================================

  class lane_records;
    int     closures[string];
    int     closure_lines[string][$];
    int     closure_count;
    int     seams[string];
    int     seam_lines[string][$];
    longint brightest;
    string  frame_max;
    int     keys[2][$];
    int     group_of[2][int];
    bit     last_fixed[string];
    bit     last_allowed[string];

    function new();
      brightest = 0;
      frame_max = "0 0 0";
      closure_count = 0;
    endfunction
  endclass

  class frame_records;
    lane_records lanes[4];

    function new();
      foreach (lanes[k]) lanes[k] = new();
    endfunction
  endclass

  class records_file;
    string        path;
    string        problem;
    frame_records frames[int];

    function automatic bit load(string file_name);
      int           handle;
      int           line_number;
      string        text;
      string        words[$];
      longint       values[$];
      frame_records current;

      path = file_name;
      handle = $fopen(file_name, "r");
      if (handle == 0) begin
        problem = $sformatf("cannot open %s", file_name);
        return 0;
      end
      line_number = 0;
      current = null;
      while (!$feof(handle)) begin
        bit          good;
        lane_records lane;
        text = "";
        if ($fgets(text, handle) == 0) break;
        line_number++;
        split_words(text, words);
        if (words.size() == 0) continue;
        values.delete();
        good = 1;
        for (int i = 1; i < words.size(); i++) begin
          if (is_number(words[i])) values.push_back(to_number(words[i]));
          else good = 0;
        end
        lane = null;
        if (good && words[0] != "frame" && current != null && values.size() >= 1 && values[0] >= 0
            && values[0] < 4)
          lane = current.lanes[values[0]];

        if (good && words[0] == "frame" && values.size() == 1) begin
          current = new();
          frames[int'(values[0])] = current;
        end else if (lane != null && (words[0] == "keys" || words[0] == "group") && values.size() >= 3
                     && values[1] >= 0 && values[1] < 2) begin
          int side;
          side = int'(values[1]);
          for (int i = 2; i < values.size(); i++) begin
            if (words[0] == "keys") lane.keys[side].push_back(int'(values[i]));
            else lane.group_of[side][int'(values[i])] = int'(values[2]);
          end
        end else if (lane != null && words[0] == "closure" && values.size() == 5) begin
          string item;
          item = $sformatf("%0d %0d %0d", values[2], values[3], values[4]);
          lane.closures[item] = lane.closures.exists(item) ? lane.closures[item] + 1 : 1;
          lane.closure_lines[item].push_back(int'(values[1]));
          lane.closure_count++;
        end else if (lane != null && words[0] == "frame_max" && values.size() == 4) begin
          lane.frame_max = $sformatf("%0d %0d %0d", values[1], values[2], values[3]);
          lane.brightest = values[1];
        end else if (lane != null && words[0] == "seam" && values.size() == 7) begin
          string item;
          item = $sformatf("%0d %0d %0d %0d %0d", values[2], values[3], values[4], values[5], values[6]);
          lane.seams[item] = lane.seams.exists(item) ? lane.seams[item] + 1 : 1;
          lane.seam_lines[item].push_back(int'(values[1]));
        end else if (lane != null && words[0] == "last" && values.size() == 6 && values[1] >= 0 && values[1] < 2) begin
          lane.last_fixed[$sformatf("%0d %0d", values[1], values[2])] = 1;
          lane.last_allowed[$sformatf("%0d %0d SEAM %0d %0d %0d", values[1], values[2], values[3], values[4],
                                      values[5])] = 1;
        end else if (lane != null && words[0] == "key_end" && values.size() == 3 && values[1] >= 0
                     && values[1] < 2) begin
          lane.last_fixed[$sformatf("%0d %0d", values[1], values[2])] = 1;
          lane.last_allowed[$sformatf("%0d %0d KEY_END", values[1], values[2])] = 1;
        end else begin
          problem = $sformatf("%s:%0d: cannot read '%s'", file_name, line_number, text);
          $fclose(handle);
          return 0;
        end
      end
      $fclose(handle);
      return 1;
    endfunction
  endclass

  // =========================================================================
  // Partition record comparison
  // =========================================================================

  localparam int REC_CLOSURE   = 0;
  localparam int REC_SEAM      = 1;
  localparam int REC_LINK      = 2;
  localparam int REC_KEY_END   = 3;
  localparam int REC_FRAME_MAX = 4;
  localparam int REC_FRAME_END = 5;

  typedef struct {
    int          kind;
    bit          parity;
    bit          error;
    longint      sum_i;
    longint      sum_ix;
    longint      sum_iy;
    logic [13:0] slot[4];
  } lane_record_t;

  function automatic lane_record_t unpack_record(logic [95:0] beat0, logic [95:0] beat1);
    lane_record_t item;
    item.kind = int'(beat0[95:93]);
    item.parity = beat0[92];
    item.error = beat0[91];
    item.sum_i = longint'(beat0[90:57]);
    item.sum_ix = longint'(beat0[56:14]);
    item.sum_iy = longint'(beat1[95:51]);
    item.slot[0] = beat0[13:0];
    item.slot[1] = beat1[50:37];
    item.slot[2] = beat1[36:23];
    item.slot[3] = beat1[22:9];
    return item;
  endfunction

  function automatic int slot_line(logic [13:0] slot);
    return slot[13] ? int'(slot[11:0]) : -1;
  endfunction

  function automatic int group_root(ref int parent[int], input int key);
    while (parent.exists(key) && parent[key] != key) key = parent[key];
    return key;
  endfunction

  function automatic bit report_more(ref int reported);
    reported++;
    return reported <= 4;
  endfunction

  function automatic void count_in(ref int counts[string], input string entry);
    counts[entry] = counts.exists(entry) ? counts[entry] + 1 : 1;
  endfunction

  function automatic string record_name(int kind);
    case (kind)
      REC_CLOSURE:   return "CLOSURE";
      REC_SEAM:      return "SEAM";
      REC_LINK:      return "LINK";
      REC_KEY_END:   return "KEY_END";
      REC_FRAME_MAX: return "FRAME_MAX";
      REC_FRAME_END: return "FRAME_END";
      default:       return $sformatf("type %0d", kind);
    endcase
  endfunction

  // Records of one kind must leave in the order of their close lines. Classes of
  // one close line are gathered in label order, and a class closing early on the
  // next line can be gathered among them, so a record may follow one whose close
  // line is one greater. A record listed with close line -1 may leave anywhere.
  function automatic void check_order(string kind, string sent[$], int lines[string][$], ref string problems[$]);
    int    left[string][$];
    int    latest;
    string latest_entry;
    left = lines;
    latest = -1;
    foreach (sent[r]) begin
      int line;
      if (!left.exists(sent[r]) || left[sent[r]].size() == 0) return;
      line = left[sent[r]].pop_front();
      if (line < 0) continue;
      if (line < latest - 1) begin
        problems.push_back($sformatf("%s %s of close line %0d sent after %s of close line %0d", kind, sent[r], line,
                                     latest_entry, latest));
        return;
      end
      if (line > latest) begin
        latest = line;
        latest_entry = sent[r];
      end
    end
  endfunction

  // The records of one lane and frame, up to its FRAME_END, are compared with
  // the model's. CLOSURE and SEAM records are compared as sets and then for
  // their order, FRAME_MAX for its sums. Keys, the record that carries each
  // last flag where the model fixes it, and the key groups formed by LINK
  // records are exact. Each problem found is appended to problems.
  function automatic void compare_records(lane_records wanted, lane_record_t seen[$], ref string problems[$]);
    int    closures[string];
    int    seams[string];
    string closure_order[$];
    string seam_order[$];
    int    last_count[2][int];
    string last_carrier[2][int];
    int    parent[2][int];
    int    maxima;
    int    reported;
    bit    max_seen;
    bit    sets_differ;

    maxima = 0;
    max_seen = 0;
    foreach (seen[r]) begin
      lane_record_t item;
      string        carrier;
      int           finished;
      item = seen[r];
      if (item.error) problems.push_back($sformatf("error bit set in a %s record", record_name(item.kind)));
      if (max_seen && item.kind inside {REC_SEAM, REC_LINK, REC_KEY_END})
        problems.push_back($sformatf("%s record after the FRAME_MAX record", record_name(item.kind)));
      carrier = (item.kind == REC_SEAM) ? $sformatf("SEAM %0d %0d %0d", item.sum_i, item.sum_ix, item.sum_iy)
                                        : record_name(item.kind);
      finished = 0;
      for (int s = 0; s < 4; s++) begin
        int side;
        int line;
        side = s / 2;
        line = slot_line(item.slot[s]);
        if (line < 0) continue;
        if (!(line inside {wanted.keys[side]})) begin
          problems.push_back($sformatf("%s record names key line %0d on side %0d, not a contact run",
                                       record_name(item.kind), line, side));
          continue;
        end
        if (item.slot[s][12]) begin
          last_count[side][line] = last_count[side].exists(line) ? last_count[side][line] + 1 : 1;
          last_carrier[side][line] = carrier;
          finished++;
        end
      end
      case (item.kind)
        REC_CLOSURE: begin
          string entry;
          entry = $sformatf("%0d %0d %0d", item.sum_i, item.sum_ix, item.sum_iy);
          count_in(closures, entry);
          closure_order.push_back(entry);
        end
        REC_FRAME_MAX: begin
          string entry;
          maxima++;
          max_seen = 1;
          entry = $sformatf("%0d %0d %0d", item.sum_i, item.sum_ix, item.sum_iy);
          if (item.sum_i != wanted.brightest)
            problems.push_back($sformatf("FRAME_MAX I %0d, brightest class without keys has I %0d", item.sum_i,
                                         wanted.brightest));
          else if (entry != wanted.frame_max)
            problems.push_back($sformatf("FRAME_MAX (I Ix Iy) %s, expected %s", entry, wanted.frame_max));
        end
        REC_SEAM: begin
          string entry;
          entry = $sformatf("%0d %0d %0d %0d %0d", item.sum_i, item.sum_ix, item.sum_iy, slot_line(item.slot[0]),
                            slot_line(item.slot[2]));
          count_in(seams, entry);
          seam_order.push_back(entry);
        end
        REC_LINK: begin
          for (int side = 0; side < 2; side++) begin
            int first;
            int second;
            first = slot_line(item.slot[2 * side]);
            second = slot_line(item.slot[2 * side + 1]);
            if (first < 0 && second < 0) continue;
            if (first < 0 || second < 0 || first == second) begin
              problems.push_back($sformatf("LINK with key lines %0d and %0d on side %0d", first, second, side));
              continue;
            end
            if (!parent[side].exists(first)) parent[side][first] = first;
            if (!parent[side].exists(second)) parent[side][second] = second;
            first = group_root(parent[side], first);
            second = group_root(parent[side], second);
            if (first < second) parent[side][second] = first;
            else parent[side][first] = second;
          end
        end
        REC_KEY_END: begin
          if (finished != 1 || slot_line(item.slot[1]) >= 0 || slot_line(item.slot[3]) >= 0)
            problems.push_back($sformatf("KEY_END with %0d last flags, LEFT1 %0d, RIGHT1 %0d", finished,
                                         slot_line(item.slot[1]), slot_line(item.slot[3])));
        end
        default: problems.push_back($sformatf("record of type %0d", item.kind));
      endcase
    end
    if (maxima != 1) problems.push_back($sformatf("%0d FRAME_MAX records", maxima));

    // Sums of every record
    reported = 0;
    sets_differ = 0;
    foreach (wanted.closures[entry]) begin
      int count;
      count = closures.exists(entry) ? closures[entry] : 0;
      if (count != wanted.closures[entry]) begin
        sets_differ = 1;
        if (report_more(reported))
          problems.push_back($sformatf("CLOSURE (I Ix Iy) %s sent %0d times, expected %0d", entry, count,
                                       wanted.closures[entry]));
      end
    end
    foreach (closures[entry]) begin
      if (!wanted.closures.exists(entry)) begin
        sets_differ = 1;
        if (report_more(reported)) problems.push_back($sformatf("unexpected CLOSURE (I Ix Iy) %s", entry));
      end
    end
    foreach (wanted.seams[entry]) begin
      int count;
      count = seams.exists(entry) ? seams[entry] : 0;
      if (count != wanted.seams[entry]) begin
        sets_differ = 1;
        if (report_more(reported))
          problems.push_back($sformatf("SEAM (I Ix Iy left right) %s sent %0d times, expected %0d", entry, count,
                                       wanted.seams[entry]));
      end
    end
    foreach (seams[entry]) begin
      if (!wanted.seams.exists(entry)) begin
        sets_differ = 1;
        if (report_more(reported)) problems.push_back($sformatf("unexpected SEAM (I Ix Iy left right) %s", entry));
      end
    end

    // Order of each kind, once the sets agree
    if (!sets_differ) begin
      check_order("CLOSURE", closure_order, wanted.closure_lines, problems);
      check_order("SEAM", seam_order, wanted.seam_lines, problems);
    end

    // Every key finished once by the expected record, and grouped as the classes join them
    for (int side = 0; side < 2; side++) begin
      foreach (wanted.keys[side][i]) begin
        int    line;
        int    count;
        int    group;
        string key;
        line = wanted.keys[side][i];
        key = $sformatf("%0d %0d", side, line);
        count = last_count[side].exists(line) ? last_count[side][line] : 0;
        if (count != 1)
          problems.push_back($sformatf("key line %0d on side %0d carries last %0d times", line, side, count));
        else if (wanted.last_fixed.exists(key) && !wanted.last_allowed.exists({key, " ", last_carrier[side][line]}))
          problems.push_back($sformatf("key line %0d on side %0d carries last on %s, not on the record the model gives",
                                       line, side, last_carrier[side][line]));
        group = wanted.group_of[side].exists(line) ? wanted.group_of[side][line] : line;
        if (group_root(parent[side], line) != group)
          problems.push_back($sformatf("key line %0d on side %0d joined to %0d by LINK records, expected %0d", line,
                                       side, group_root(parent[side], line), group));
      end
    end
  endfunction

endpackage
