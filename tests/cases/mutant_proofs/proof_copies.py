# Proof copies of the lane, skid buffer and outlier unit: proof_copies.py RTL_DIR OUT_DIR
import re
import sys

RTL = sys.argv[1] + '/'
OUT = sys.argv[2] + '/'


def replace_once(text, old, new, count=1):
    if text.count(old) != count:
        sys.exit('proof_copies: expected %d of "%s" in the RTL, found %d' % (count, old, text.count(old)))
    return text.replace(old, new)


def write(name, text):
    with open(OUT + name, 'w') as handle:
        handle.write(text)


# A clock gate with scan_en at 0 clocks its flops exactly in the cycles in
# which its enable is high, so each gate becomes an enable on clk here, and
# the mutations are applied to those enables.
def gates_to_enables(text, enables):
    for gate, (name, enable) in enables.items():
        text, found = re.subn(r'  laiwu_clock_gate %s \(.*?\);\n' % gate,
                              '  wire %s_enable = %s;\n' % (name, enable), text, flags=re.S)
        if found != 1:
            sys.exit('proof_copies: clock gate %s not found' % gate)
        header = 'always @(posedge %s_clk) begin' % name
        text = replace_once(text, header, 'always @(posedge clk) if (%s_enable) begin' % name, text.count(header))
    return text


# skid buffer, and survivor 9
skid = open(RTL + 'laiwu_skid.v').read()
skid = replace_once(skid, '  output reg  [WIDTH-1:0] m_data\n',
                    '  output reg  [WIDTH-1:0] m_data,\n  output wire [WIDTH+2:0] probe\n')
skid = replace_once(skid, 'endmodule', '  assign probe = {s_ready, m_valid, skid_valid, skid_data};\n\nendmodule')
write('skid_a.v', skid.replace('module laiwu_skid', 'module skid_a'))
mutant = replace_once(skid, 'if (main_free & (skid_valid | take_in)) begin', "if (main_free & 1'b1) begin")
write('skid_b.v', mutant.replace('module laiwu_skid', 'module skid_b'))

# outlier unit
outlier = open(RTL + 'laiwu_outlier.v').read()
outlier = gates_to_enables(outlier, {
    'u_pipe_gate': ('pipe', 'row_valid || s1_valid_q || s2_valid_q || s3_valid_q || reset'),
    'u_sum_gate': ('sum', 's4_valid_q || reset'),
})
outlier = replace_once(outlier, '  output reg         err_outlier_range\n',
                       '  output reg         err_outlier_range,\n'
                       '  output wire [511:0] probe,\n'
                       '  output wire [47:0] probe_values,\n'
                       '  output wire [3:0]  probe_valids,\n'
                       '  output wire [7:0]  probe_activation\n')
registers = ['mode_q', 'low_done_q', 'row_started_q', 'chunk_gap_q', 's1_valid_q', 's2_valid_q', 's3_valid_q',
             's4_valid_q', 's1_row_q', 's2_row_q', 's3_row_q', 's4_row_q', 's1_flags_q', 's2_flags_q', 's3_flags_q',
             's4_flags_q', 's1_value_q', 's2_value_q', 's3_value_q', 's4_low_q', 's4_high_q']
outlier = replace_once(outlier, 'endmodule',
                       '  assign probe = {%s};\n' % ', '.join(registers) +
                       '  assign probe_values = {s3_value_q, s2_value_q, s1_value_q};\n'
                       '  assign probe_valids = {s4_valid_q, s3_valid_q, s2_valid_q, s1_valid_q};\n'
                       '  assign probe_activation = s3_activation_q;\n\nendmodule')
write('outlier_f.v', outlier.replace('module laiwu_outlier', 'module outlier_f'))

# lane without its simulation checks, and survivors 20 (slot 0) and 99 (slot 1)
lane = open(RTL + 'laiwu_lane.v').read()
lane = lane[:lane.index('  // checks')] + lane[lane.index('endmodule'):]
lane = gates_to_enables(lane, {
    'u_lane_gate': ('lane', 'reset | load | row_take | slot_valid[0] | slot_valid[1]'),
    'u_slot0_gate': ('slot0', 'reset | load0'),
    'u_slot1_gate': ('slot1', 'reset | load1'),
    'u_sum0_gate': ('sum0', 'reset | load0 | (x4_grant & ~x4_slot)'),
    'u_sum1_gate': ('sum1', 'reset | load1 | (x4_grant & x4_slot)'),
})
lane = replace_once(lane, '  input  wire         row_take\n',
                    '  input  wire         row_take,\n'
                    '  output wire [127:0] probe_slot0,\n'
                    '  output wire [127:0] probe_slot1,\n'
                    '  output wire [1:0]   probe_valid,\n'
                    '  output wire [3:0]   probe_role,\n'
                    '  output wire         probe_request_slot,\n'
                    '  output wire         probe_older,\n'
                    '  output wire [511:0] probe\n')
registers = ['slot_valid', 'slot_parity', 'older', 'pending0', 'pending1', 'sum0', 'sum1', 'work0', 'work1', 'role',
             'upper', 'request_slot', 'request_k', 'request_valid', 'request_bank', 'x2_valid', 'x2_slot', 'x2_k',
             'x2_bank', 'm3_valid', 'm3_slot', 'm3_k', 'm3_bank', 'x4_valid', 'x4_slot', 'x4_k', 'x4_bank']
lane = replace_once(lane, 'endmodule',
                    '  assign probe_slot0 = slot0_indices;\n'
                    '  assign probe_slot1 = slot1_indices;\n'
                    '  assign probe_valid = slot_valid;\n'
                    '  assign probe_role = role;\n'
                    '  assign probe_request_slot = request_slot;\n'
                    '  assign probe_older = older;\n'
                    '  assign probe = {%s};\n\nendmodule' % ', '.join(registers))
write('lane_a.v', lane.replace('module laiwu_lane', 'module lane_a'))
for slot in (0, 1):
    mutant = replace_once(lane, 'wire slot%d_enable = reset | load%d;' % (slot, slot),
                          'wire slot%d_enable = load%d;' % (slot, slot))
    write('lane_b%d.v' % slot, mutant.replace('module laiwu_lane', 'module lane_b%d' % slot))
