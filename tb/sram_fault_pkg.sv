// ============================================================================
// sram_fault_pkg.sv
// Memory faults for the bench and their March C- prediction
// ============================================================================

package sram_fault_pkg;

  import kilsyth_pkg::*;

  localparam int MAP      = LANES;
  localparam int HIT_LIST = LANES + 1;

  // ==========================================================================
  // Faults
  // ==========================================================================

  // Fault models as in "Memory Testing", section "Faults". Only faults that
  // a rising aggressor sets off are offered, because the array contents
  // before the first w0 are unknown and a falling edge there could act.
  typedef enum logic [2:0] {
    FAULT_NONE,
    STUCK_AT_0,
    STUCK_AT_1,
    INVERSION_RISE,
    IDEMPOTENT_RISE_0,
    IDEMPOTENT_RISE_1
  } fault_kind_t;

  // The victim cell is (address, bit_index). A coupling fault takes its
  // aggressor from (aggressor_address, aggressor_bit), which may lie in the
  // victim's own word.
  typedef struct packed {
    fault_kind_t kind;
    logic [7:0]  address;
    logic [5:0]  bit_index;
    logic [7:0]  aggressor_address;
    logic [5:0]  aggressor_bit;
  } sram_fault_t;

  localparam sram_fault_t NO_FAULT = '{
    kind:              FAULT_NONE,
    address:           8'd0,
    bit_index:         6'd0,
    aggressor_address: 8'd0,
    aggressor_bit:     6'd0
  };

  // Set by the bench, read by the memory models at every falling clock edge
  sram_fault_t faults [MACROS] = '{default: NO_FAULT};

  // Memory models found at each index, counted by the models themselves
  int          claims [MACROS] = '{default: 0};

  function automatic string kind_name(input fault_kind_t kind);
    case (kind)
      STUCK_AT_0:        return "stuck-at-0";
      STUCK_AT_1:        return "stuck-at-1";
      INVERSION_RISE:    return "inversion coupling, rise";
      IDEMPOTENT_RISE_0: return "idempotent coupling, rise to 0";
      IDEMPOTENT_RISE_1: return "idempotent coupling, rise to 1";
      default:           return "none";
    endcase
  endfunction

  // Victim value once a write has taken the aggressor from was to now
  function automatic logic victim_after(
    input sram_fault_t fault,
    input logic        victim,
    input logic        was,
    input logic        now
  );
    logic rise;

    rise = !was && now;
    case (fault.kind)
      STUCK_AT_0:        return 1'b0;
      STUCK_AT_1:        return 1'b1;
      INVERSION_RISE:    return rise ? !victim : victim;
      IDEMPOTENT_RISE_0: return rise ? 1'b0 : victim;
      IDEMPOTENT_RISE_1: return rise ? 1'b1 : victim;
      default:           return victim;
    endcase
  endfunction

  // ==========================================================================
  // Memories
  // ==========================================================================

  function automatic int width_of(input int memory);
    if (memory < LANES)
      return 64;
    return (memory == MAP) ? 16 : 32;
  endfunction

  function automatic string memory_name(input int memory);
    if (memory < LANES)
      return $sformatf("bank %0d", memory);
    return (memory == MAP) ? "free map" : "hit list";
  endfunction

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // The memory index of a model instance, from its path in the RTL or in a
  // netlist, which keeps the generate and instance names.
  function automatic int memory_of_path(input string path);
    int position;
    int lane;
    int digits;

    position = find(path, "g_lane[");
    if (position >= 0) begin
      lane     = 0;
      digits   = 0;
      position = position + 7;
      while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
        lane     = 10 * lane + int'(path.getc(position)) - int'("0");
        digits   = digits + 1;
        position = position + 1;
      end
      return (digits > 0 && lane < LANES) ? lane : -1;
    end
    if (find(path, "u_map.") >= 0)
      return MAP;
    if (find(path, "u_hit_list.") >= 0)
      return HIT_LIST;
    return -1;
  endfunction

  // ==========================================================================
  // March C- prediction
  // ==========================================================================

  typedef struct {
    bit found;
    int address;
    int background;
    int element;
  } march_failure_t;

  // Background b > 0 alternates groups of 2^(b-1) bits, starting with ones
  // at bit 0.
  function automatic logic [63:0] background_word(input int background, input int width);
    logic [63:0] word;

    word = '0;
    for (int i = 0; i < width; i++)
      word[i] = (background == 0) ? 1'b0 : !((i >> (background - 1)) & 1);
    return word;
  endfunction

  // The first read of the self-test that sees the fault, from the algorithm
  // of the interface specification, section 10.1: {w0}, up(r0,w1),
  // up(r1,w0), down(r0,w1), down(r1,w0), {r0} in seven backgrounds. The
  // first and last elements may run in either order, and the sequencer runs
  // them up, so they are walked up here too.
  function automatic march_failure_t first_failure(input sram_fault_t fault, input int width);
    logic [63:0]    cells [256];
    logic [63:0]    mask;
    logic [63:0]    data;
    logic           aggressor_was;
    int             victim;
    int             aggressor;
    int             address;
    bit             reads;
    bit             writes;
    logic           read_value;
    logic           write_value;
    march_failure_t result;

    result    = '{found: 1'b0, address: -1, background: -1, element: -1};
    mask      = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    victim    = int'(fault.address);
    aggressor = int'(fault.aggressor_address);
    foreach (cells[i])
      cells[i] = '0;

    for (int background = 0; background < 7; background++) begin
      data = background_word(background, width);
      for (int element = 0; element < 6; element++) begin
        reads       = (element != 0);
        writes      = (element != 5);
        read_value  = (element == 2) || (element == 4);
        write_value = (element == 1) || (element == 3);
        for (int step = 0; step < 256; step++) begin
          address = (element == 3 || element == 4) ? 255 - step : step;

          if (reads && ((cells[address] ^ data ^ {64{read_value}}) & mask) != 0) begin
            result = '{found: 1'b1, address: address, background: background, element: element};
            return result;
          end

          if (writes) begin
            aggressor_was  = cells[aggressor][fault.aggressor_bit];
            cells[address] = (data ^ {64{write_value}}) & mask;
            cells[victim][fault.bit_index] = victim_after(fault, cells[victim][fault.bit_index], aggressor_was,
                                                          cells[aggressor][fault.aggressor_bit]);
          end
        end
      end
    end
    return result;
  endfunction

endpackage
