// ---------------------------------------------------------------------------
// ppe_stimulus.sv
// Tries, rules and headers for the testbench
// ---------------------------------------------------------------------------

package ppe_stimulus_pkg;

  import ppe_model_pkg::*;

  // --------------------------------------------------------------------------
  // Header as offered on the header stream
  // --------------------------------------------------------------------------

  class ppe_header;
    bit [31:0] beat[$];
    bit        port;
    bit [10:0] len;
  endclass

  // --------------------------------------------------------------------------
  // Trie
  // --------------------------------------------------------------------------

  class ppe_trie;
    bit [63:0] node[1024];
    int        count;
    int        rules;

    static function bit [63:0] node_word(bit child, bit result, int stride, int base,
                                         bit rule_valid, int rule, bit [31:0] leaf);
      bit [63:0] w = 0;
      w[63] = child;
      w[62] = result;
      w[61:59] = 3'(stride - 1);
      w[57:48] = 10'(base);
      w[37] = rule_valid;
      w[36:32] = 5'(rule);
      w[31:0] = leaf;
      return w;
    endfunction

    // Depth first, so that the node budget goes into long paths before it
    // is spread over the first levels.
    function void build(int budget, int min_stride, int max_stride, int child_percent,
                        int result_percent, int rule_count);
      int stack_node[$];
      int stack_depth[$];
      int index;
      int consumed;
      int stride;
      int size;
      bit child;
      bit result;

      foreach (node[i]) node[i] = 0;
      rules = rule_count;
      count = 1;
      stack_node.push_back(0);
      stack_depth.push_back(0);
      while (stack_node.size() > 0) begin
        index = stack_node.pop_back();
        consumed = stack_depth.pop_back();
        result = $urandom_range(99) < result_percent;
        child = consumed < 32 && (index == 0 || $urandom_range(99) < child_percent);
        stride = $urandom_range(max_stride, min_stride);
        size = 1 << stride;
        if (child && count + size > budget) begin
          stride = min_stride;
          size = 1 << stride;
        end
        if (child && count + size > budget) child = 0;
        node[index] = node_word(child, result, stride, child ? count : 0,
                                $urandom_range(3) != 0, $urandom_range(rule_count - 1), $urandom);
        if (child) begin
          for (int i = size - 1; i >= 0; i--) begin
            stack_node.push_back(count + i);
            stack_depth.push_back(consumed + stride);
          end
          count += size;
        end
      end
    endfunction

    // Every table word a node, so that any root starts a real walk. Children
    // may wrap past node 1023, as the walk takes the index modulo 1024.
    function void fill(int child_percent, int result_percent, int max_stride, int rule_count);
      rules = rule_count;
      count = 1024;
      foreach (node[i])
        node[i] = node_word($urandom_range(99) < child_percent, $urandom_range(99) < result_percent,
                            $urandom_range(max_stride, 1), $urandom_range(1023),
                            $urandom_range(3) != 0, $urandom_range(rule_count - 1), $urandom);
    endfunction

    // A key that follows the trie downwards, preferring branches that go deeper
    function bit [31:0] key(int deep_percent);
      bit [31:0] k = $urandom;
      bit [31:0] shifted;
      int n = 0;
      int consumed = 0;
      int stride;
      int pick;
      int pos;
      bit [63:0] w;
      forever begin
        w = node[n];
        if (!(w[63] && consumed < 32)) break;
        stride = int'(w[61:59]) + 1;
        pick = $urandom_range((1 << stride) - 1);
        if ($urandom_range(99) < deep_percent) begin
          for (int tries = 0; tries < 8; tries++) begin
            if (node[(int'(w[57:48]) + pick) % 1024][63]) break;
            pick = $urandom_range((1 << stride) - 1);
          end
        end
        for (int j = 0; j < stride; j++) begin
          pos = 31 - consumed - j;
          if (pos >= 0) k[pos] = pick[stride - 1 - j];
        end
        shifted = k << consumed;
        n = (int'(w[57:48]) + int'(shifted[31:24] >> (8 - stride))) % 1024;
        consumed += stride;
      end
      return k;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Rules: value words 0 to 3 then mask words 0 to 3
  // --------------------------------------------------------------------------

  // The destination word is the walk key, so no rule masks it.
  function automatic void make_rule(output bit [31:0] words[8]);
    for (int i = 0; i < 4; i++) begin
      words[i] = $urandom;
      words[4 + i] = $urandom & $urandom & $urandom;
    end
    words[5] = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Headers
  // --------------------------------------------------------------------------

  // Slot word k holds frame bytes 4k-2 to 4k+1, so a chosen slot word is
  // placed into the frame two bytes earlier.
  function automatic ppe_header make_header(int len, int beats, bit port,
                                            bit [31:0] word4, bit [31:0] src,
                                            bit [31:0] dst, bit [31:0] ports);
    ppe_header h = new;
    bit [7:0] bytes[];
    bytes = new[4 * beats + 8];
    foreach (bytes[i]) bytes[i] = 8'($urandom);
    for (int b = 0; b < 4; b++) begin
      bytes[14 + b] = word4[8 * b +: 8];
      bytes[26 + b] = src[8 * b +: 8];
      bytes[30 + b] = dst[8 * b +: 8];
      bytes[34 + b] = ports[8 * b +: 8];
    end
    h.port = port;
    h.len = 11'(len);
    for (int k = 0; k < beats; k++)
      h.beat.push_back({bytes[4 * k + 3], bytes[4 * k + 2], bytes[4 * k + 1], bytes[4 * k]});
    return h;
  endfunction

  // A frame for the classify firmware. Half of the frames whose route names a
  // rule are made to match it.
  function automatic ppe_header classify_header(ppe_model model, bit [31:0] dst, int len);
    bit [31:0] src = $urandom;
    bit [31:0] ports = $urandom;
    bit [31:0] word4 = $urandom;
    bit [31:0] leaf;
    bit [31:0] info;
    bit        rule_valid;
    bit [4:0]  rule;
    bit [31:0] r[8];
    int        beats = (len + 3) / 4;
    if (beats > 32) beats = 32;
    model.walk(dst, 0, leaf, info, rule_valid, rule);
    if (rule_valid && $urandom_range(1) == 1) begin
      for (int i = 0; i < 8; i++) r[i] = model.scratch[RULE_BASE + 8 * int'(rule) + i];
      src = (src & ~r[4]) | (r[0] & r[4]);
      ports = (ports & ~r[6]) | (r[2] & r[6]);
      word4 = (word4 & ~r[7]) | (r[3] & r[7]);
    end
    return make_header(len, beats, 1'($urandom), word4, src, dst, ports);
  endfunction

  // A frame for the hashroot firmware. Its walk starts at the CRC4 node index
  // of the four IPv4 words, so random words spread the roots over the table.
  function automatic ppe_header hashroot_header();
    bit [31:0] src = $urandom;
    bit [31:0] dst = $urandom;
    bit [31:0] ports = $urandom;
    bit [31:0] word4 = $urandom;
    return make_header(64, 16, 1'($urandom), word4, src, dst, ports);
  endfunction

  // --------------------------------------------------------------------------
  // Memory faults
  // --------------------------------------------------------------------------

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK0,
    FAULT_STUCK1,
    FAULT_COUPLED
  } fault_kind_t;

  // One faulty cell at a time, in the macro whose bist_fail bit is
  // fault_macro. A coupled cell is set to 1 by a write of 0 to the same bit
  // of the word below it.
  fault_kind_t fault_kind    = FAULT_NONE;
  int          fault_macro   = -1;
  int          fault_address = 0;
  int          fault_bit     = 0;

  // Finds a macro by its wrapper's instance name, which the RTL and the flat
  // netlists both keep in the instance path.
  function automatic int macro_index(string path);
    string wrapper[7] = '{"u_prog0", "u_prog1", "u_tbl0", "u_tbl1", "u_hdr0", "u_hdr1", "u_scr"};
    foreach (wrapper[i]) begin
      for (int at = 0; at + wrapper[i].len() <= path.len(); at++) begin
        if (path.substr(at, at + wrapper[i].len() - 1) == wrapper[i]) return i;
      end
    end
    return -1;
  endfunction

endpackage
