// ============================================================================
// fault_plan_pkg.sv
// Fault sites per memory and class, expected first failure
// ============================================================================

package fault_plan_pkg;

  import kilsyth_pkg::*;
  import faulty_sram_pkg::*;

  localparam int MAP      = LANES;
  localparam int HIT_LIST = LANES + 1;

  // Fault classes
  localparam int STUCK_AT   = 0;
  localparam int TRANSITION = 1;
  localparam int IDEMPOTENT = 2;
  localparam int INVERSION  = 3;
  localparam int DECODER    = 4;
  localparam int INTRA_WORD = 5;
  localparam int CLASSES    = 6;

  function automatic string class_name(input int fault_class);
    case (fault_class)
      STUCK_AT:   return "stuck-at";
      TRANSITION: return "transition";
      IDEMPOTENT: return "idempotent coupling";
      INVERSION:  return "inversion coupling";
      DECODER:    return "address decoder";
      default:    return "intra-word coupling";
    endcase
  endfunction

  function automatic int width_of(input int memory);
    if (memory < LANES) begin
      return 64;
    end
    if (memory == MAP) begin
      return 16;
    end
    return 32;
  endfunction

  // An intra-word coupling between bits b and b ^ 2^g is seen only in
  // background g + 1, the one that writes the two bits with opposite values.
  // The banks take g = 0 to 5 in turn, the free map takes its last
  // alternating background (g = 3) and the hit list its first on port B.
  function automatic int intra_word_group(input int memory);
    if (memory < LANES) begin
      return memory % 6;
    end
    if (memory == MAP) begin
      return 3;
    end
    return 4;
  endfunction

  // Sites move with the memory and class. Sub-kinds rotate over the memories,
  // and the aggressor or second cell lies above the fault site for some
  // memories and below it for others.
  function automatic fault_t make_fault(input int memory, input int fault_class);
    fault_t fault;
    int     width;
    int     distance;
    logic   above;

    width    = width_of(memory);
    distance = 1 + 7 * fault_class + 3 * memory;
    above    = (fault_class == IDEMPOTENT) ? ((memory / 4) % 2 == 1) : ((memory / 2) % 2 == 1);

    fault               = NO_FAULT;
    fault.address       = 8'((29 * memory + 53 * fault_class + 17) % 256);
    fault.bit_index     = 6'((11 * memory + 5 * fault_class + 3) % width);
    fault.other_address = above ? 8'(fault.address + distance) : 8'(fault.address - distance);
    fault.other_bit     = 6'((int'(fault.bit_index) + 3 * memory + 1) % width);

    case (fault_class)
      STUCK_AT: begin
        fault.kind = (memory % 2 == 0) ? STUCK_AT_0 : STUCK_AT_1;
      end
      TRANSITION: begin
        fault.kind = (memory % 2 == 0) ? TRANSITION_FALL : TRANSITION_RISE;
      end
      IDEMPOTENT: begin
        case (memory % 4)
          0:       fault.kind = IDEMPOTENT_RISE_0;
          1:       fault.kind = IDEMPOTENT_RISE_1;
          2:       fault.kind = IDEMPOTENT_FALL_0;
          default: fault.kind = IDEMPOTENT_FALL_1;
        endcase
      end
      INVERSION: begin
        fault.kind = (memory % 2 == 0) ? INVERSION_RISE : INVERSION_FALL;
      end
      DECODER: begin
        fault.kind = (memory % 2 == 0) ? DECODER_ALIAS : DECODER_MULTIPLE;
      end
      default: begin
        fault.kind          = (memory % 2 == 0) ? IDEMPOTENT_RISE_1 : IDEMPOTENT_FALL_0;
        fault.other_address = fault.address;
        fault.other_bit     = fault.bit_index ^ 6'(1 << intra_word_group(memory));
      end
    endcase
    return fault;
  endfunction

  // Hit-list decoder faults on port B, seen only in backgrounds 4 to 6
  localparam fault_t PORT_B_ALIAS = '{
    kind:          DECODER_ALIAS,
    port:          1'b1,
    address:       8'd200,
    bit_index:     6'd0,
    other_address: 8'd61,
    other_bit:     6'd0
  };

  localparam fault_t PORT_B_MULTIPLE = '{
    kind:          DECODER_MULTIPLE,
    port:          1'b1,
    address:       8'd90,
    bit_index:     6'd0,
    other_address: 8'd13,
    other_bit:     6'd0
  };

  // First read to fail. A cell fault is first seen on a read of the faulty
  // cell's own address, in the solid background for all but the intra-word
  // couplings. Two addresses that reach one cell fail at the higher address
  // in up(r0,w1). A write that also lands on a second cell fails at that
  // cell, in up(r0,w1) when it lies above and in down(r0,w1) when below.
  function automatic logic [7:0] first_failing(input fault_t fault);
    case (fault.kind)
      DECODER_ALIAS:    return (fault.address > fault.other_address) ? fault.address : fault.other_address;
      DECODER_MULTIPLE: return fault.other_address;
      default:          return fault.address;
    endcase
  endfunction

endpackage
