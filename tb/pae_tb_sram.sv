// Two-port SRAM model with faults

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int MAX_FAULTS = 32;

  typedef enum int {STUCK0, STUCK1, NO_RISE, NO_FALL, COUPLING, READ_WRITE} kind_t;

  typedef struct {
    kind_t kind;
    int    addr;
    int    bit_index;
    int    mbist;
    int    port;
  } fault_t;

  logic [31:0] memory [512];
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;
  fault_t      faults [$];
  int          mbist_runs = 0;
  bit          bist_seen = 1'b1;

  // BIST multiplexers, as in the PDK model
  wire        a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  assign A_DOUT = a_dout_q;
  assign B_DOUT = b_dout_q;

  // Tell the partition and macro from the instance path
  function automatic int find(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  function automatic int place_part(string path);
    int i = find(path, "u_part");
    if (i < 0 || i + 6 >= path.len()) return -1;
    if (path[i + 6] < "0" || path[i + 6] > "3") return -1;
    return path[i + 6] - "0";
  endfunction

  function automatic int place_macro(string path);
    int odd = (find(path, "accum_odd") >= 0) ? 1 : (find(path, "accum_even") >= 0) ? 0 : -1;
    int high = (find(path, "sram_hi") >= 0) ? 1 : (find(path, "sram_lo") >= 0) ? 0 : -1;
    if (odd < 0 || high < 0) return -1;
    return 2 * odd + high;
  endfunction

  function automatic int macro_index(string name);
    case (name)
      "even_lo": return 0;
      "even_hi": return 1;
      "odd_lo":  return 2;
      "odd_hi":  return 3;
      default:   return -1;
    endcase
  endfunction

  // Split a field at a separator
  function automatic void split(string text, byte separator, ref string parts [$]);
    int start = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == separator) begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Read one fault, KIND,part=P,macro=M,addr=A,bit=B[,mbist=N][,port=a|b], where P and M may list
  // several partitions and macros separated by /
  function automatic bit parse_fault(string text, output fault_t f, output bit [3:0] parts,
                                     output bit [3:0] macros);
    string fields [$];
    string values [$];
    f = '{kind: STUCK0, addr: -1, bit_index: -1, mbist: 0, port: 0};
    parts = '0;
    macros = '0;
    split(text, ",", fields);
    case (fields[0])
      "stuck0":     f.kind = STUCK0;
      "stuck1":     f.kind = STUCK1;
      "no_rise":    f.kind = NO_RISE;
      "no_fall":    f.kind = NO_FALL;
      "coupling":   f.kind = COUPLING;
      "read_write": f.kind = READ_WRITE;
      default:      return 0;
    endcase
    for (int n = 1; n < fields.size(); n++) begin
      int eq = find(fields[n], "=");
      string key, value;
      if (eq <= 0) return 0;
      key = fields[n].substr(0, eq - 1);
      value = fields[n].substr(eq + 1, fields[n].len() - 1);
      case (key)
        "part": begin
          split(value, "/", values);
          foreach (values[i]) begin
            if (values[i].len() != 1 || values[i][0] < "0" || values[i][0] > "3") return 0;
            parts[values[i].atoi()] = 1'b1;
          end
        end
        "macro": begin
          split(value, "/", values);
          foreach (values[i]) begin
            if (macro_index(values[i]) < 0) return 0;
            macros[macro_index(values[i])] = 1'b1;
          end
        end
        "addr":  f.addr = value.atoi();
        "bit":   f.bit_index = value.atoi();
        "mbist": f.mbist = value.atoi();
        "port":  f.port = (value == "a") ? 1 : (value == "b") ? 2 : -1;
        default: return 0;
      endcase
    end
    return parts != 0 && macros != 0 && f.addr >= 0 && f.addr < 512 && f.bit_index >= 0 &&
           f.bit_index < 32 && f.mbist >= 0 && f.port >= 0;
  endfunction

  // Arm the faults that name this macro
  initial begin : arm
    string path;
    int part, macro;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 5);
    part = place_part(path);
    macro = place_macro(path);
    for (int n = 1; n <= MAX_FAULTS; n++) begin
      string text;
      fault_t f;
      bit [3:0] fault_parts, fault_macros;
      if (!$value$plusargs($sformatf("fault%0d=%%s", n), text)) continue;
      if (!parse_fault(text, f, fault_parts, fault_macros)) begin
        $error("SRAM model: cannot read +fault%0d=%s", n, text);
        continue;
      end
      if (part < 0 || macro < 0 || !fault_parts[part] || !fault_macros[macro]) continue;
      faults.push_back(f);
      $display("SRAM model: fault %0d (%s) armed in %s", n, text, path);
    end
  end

  // Count MBIST runs, so that a fault can be limited to one of them
  // A run is counted at a clock edge that finds A_BIST_EN high after an edge that found it low.
  // Flops start from random values, and in the top a partition's reset reaches the collar only with
  // the first clock edge, so that edge can find A_BIST_EN high without any MBIST run.
  function automatic void note_run();
    if (A_BIST_EN && !bist_seen) mbist_runs++;
    bist_seen = A_BIST_EN;
  endfunction

  function automatic bit active(fault_t f);
    return f.mbist == 0 || f.mbist == mbist_runs;
  endfunction

  // Apply read faults; port is 1 for A and 2 for B
  function automatic logic [31:0] read_word(int port, logic [8:0] addr, bit other_writes);
    logic [31:0] data = memory[addr];
    foreach (faults[i])
      if (active(faults[i]) && faults[i].addr == int'(addr))
        case (faults[i].kind)
          STUCK0:     data[faults[i].bit_index] = 1'b0;
          STUCK1:     data[faults[i].bit_index] = 1'b1;
          READ_WRITE: if (other_writes && (faults[i].port == 0 || faults[i].port == port))
                        data[faults[i].bit_index] = ~data[faults[i].bit_index];
          default:    ;
        endcase
    return data;
  endfunction

  // Apply transition faults and return the stored word
  function automatic logic [31:0] write_word(logic [8:0] addr, logic [31:0] din, logic [31:0] bm);
    logic [31:0] old_word = memory[addr];
    logic [31:0] new_word = (old_word & ~bm) | (din & bm);
    foreach (faults[i]) begin
      int b = faults[i].bit_index;
      if (!active(faults[i]) || faults[i].addr != int'(addr)) continue;
      if (faults[i].kind == NO_RISE && !old_word[b] && new_word[b]) new_word[b] = 1'b0;
      if (faults[i].kind == NO_FALL && old_word[b] && !new_word[b]) new_word[b] = 1'b1;
    end
    return new_word;
  endfunction

  // Tell whether a write raises the aggressor bit of a coupling fault, the same bit of the neighbour word
  function automatic bit aggressor_rises(fault_t f, logic [8:0] addr, logic [31:0] stored);
    return active(f) && f.kind == COUPLING && (f.addr ^ 1) == int'(addr) && !memory[addr][f.bit_index] &&
           stored[f.bit_index];
  endfunction

  // Port A
  always @(posedge a_clk) begin
    logic [31:0] stored;
    note_run();
    if (a_men && a_wen) begin
      stored = write_word(a_addr, a_din, a_bm);
      foreach (faults[i]) if (aggressor_rises(faults[i], a_addr, stored)) memory[faults[i].addr][faults[i].bit_index] <= 1'b1;
      memory[a_addr] <= stored;
      if (a_ren) a_dout_q <= stored;
    end else if (a_men && a_ren) begin
      a_dout_q <= read_word(1, a_addr, b_men && b_wen);
    end
  end

  // Port B
  always @(posedge b_clk) begin
    logic [31:0] stored;
    note_run();
    if (b_men && b_wen) begin
      stored = write_word(b_addr, b_din, b_bm);
      foreach (faults[i]) if (aggressor_rises(faults[i], b_addr, stored)) memory[faults[i].addr][faults[i].bit_index] <= 1'b1;
      memory[b_addr] <= stored;
      if (b_ren) b_dout_q <= stored;
    end else if (b_men && b_ren) begin
      b_dout_q <= read_word(2, b_addr, a_men && a_wen);
    end
  end

endmodule
