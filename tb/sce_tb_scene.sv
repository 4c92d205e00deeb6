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

endpackage
