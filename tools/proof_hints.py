#!/usr/bin/env python3
"""Hint lines for eqcheck's mutant proofs: proof_hints.py KIND NETLIST > HINTS.lec

Design A is the golden reference, named as in the RTL. Design B is the
synthesized netlist, whose registers are read at the QN net of their
flip-flop, so a B word holds the complement of the register. eqcheck proves
every inv line before it uses it. A start line only proposes a power-up
value, and eqcheck still proves that every power-up leads into the relation.

entries: hold queue entries that are not valid may differ in their flag,
verdict state and MSHR number, and agree while valid.
entries_poison: the same for the ECO level's queue, whose entries also
agree in their poison flag while valid.
entries_reset_copy: the same for the speed grade's queue, which resets one
cycle after rst_n, so its first cycle of reset can still run from the
power-up state. The start lines let each design start from the other's
power-up values of these registers, the poison flag among them.
entry_waits: the same as entries_reset_copy, and the entries' order wait
flags too.
replay: in the block, the replay head and the picked candidate are valid
entries that are not in flight, and every replay in S1 to S3 belongs to a
valid entry in flight, one stage per entry.
fill_buffer: the speed grade's fill unit under the fill buffer view. Once a
response has been taken the buffers agree. Before that the install sequence
is idle, no buffer is valid and the victim mark is clear. The mark after a
key compare agrees while an install is under way. The latches of the two
buffer clock gates differ only after a cycle of reset, in which the buffer
is empty and the response port not ready. Every other register and clock
gate latch agrees with its namesake.
fill_buffer_block: the same view in the block. Until the view's design has
taken a response, the fill unit is idle with no valid buffer, and no reader
of the buffer's outputs is at work: no install in S1, no install write of a
tag or line macro, and no poisoned response to log.
replay_reset_copy: the same for the speed grade, whose hold queue resets one
cycle after the lookup. A reset of one cycle can leave a replay in flight
whose entry the queue has cleared since. Such a stale replay is allowed
while the queue holds no valid entry, no head and no pick, and while no TLP
is ahead of it. While the queue's reset copy is low the lookup's stages hold
no TLP.
init_closed: in the block, until the sweep after reset ends, tl_rx_ready
is low and the skid is empty, no TLP is in S1 to S3 or held, no MSHR is
valid and no install is under way. After that the sweep reads and clears
only while no install is under way, so its step and an install read never
ask for one slot together.
"""

import re
import sys

ENTRIES = 32
OP_TLP = 1
OP_INSTALL_READ = 2
OP_INSTALL_WRITE = 4
WRITE_SWEEP = 2
WRITE_CLEAR = 3


def flop_outputs(netlist):
    outputs = {}
    text = open(netlist).read()
    for match in re.finditer(r'(DFF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S):
        instance = match.group(2).lstrip('\\')
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)))
        outputs[instance] = pins.get('QN', '').strip().lstrip('\\').strip()
    return outputs


def register_net(outputs, name):
    nets = [net for instance, net in outputs.items() if instance.startswith(name + '$')]
    if len(nets) != 1:
        sys.exit(f'proof_hints: {len(nets)} flip-flops for register {name}')
    return nets[0]


def entries(netlist, registers=(('flag_q', 1), ('state_q', 2), ('mshr_q', 3)), start=False):
    outputs = flop_outputs(netlist)
    lines = []
    starts = []
    for entry in range(ENTRIES):
        prefix = f'g_entry[{entry}]'
        lines.append(f'word valid{entry} = A:{prefix}.valid_q')
        terms = []
        for register, width in registers:
            for bit in range(width):
                name = f'{prefix}.{register}' + (f'[{bit}]' if width > 1 else '')
                word = f'{register}{entry}_{bit}'
                lines.append(f'word a_{word} = A:{name}')
                lines.append(f'word b_{word} = B:{register_net(outputs, name)}')
                terms.append(f'(a_{word} == ~b_{word})')
                starts.append(f'start a_{word} = ~b_{word}')
                starts.append(f'start b_{word} = ~a_{word}')
        lines.append(f'inv ~valid{entry} | (' + ' & '.join(terms) + ')')
    return lines + (starts if start else [])


def entries_poison(netlist):
    return entries(netlist, (('flag_q', 1), ('state_q', 2), ('mshr_q', 3), ('poison_q', 1)))


def entries_reset_copy(netlist):
    return entries(netlist, (('flag_q', 1), ('state_q', 2), ('mshr_q', 3), ('poison_q', 1)), start=True)


def replay(netlist, reset_copy=False):
    queue = 'u_hold_queue'
    lookup = 'u_lookup'
    lines = [
        f'word head_valid = A:{queue}.head_valid',
        f'word head_entry = A:{queue}.head_entry[4:0]',
        f'word select_valid = A:{queue}.select_valid',
        f'word select_entry = A:{queue}.select_entry[4:0]',
    ]
    for stage in (1, 2, 3):
        lines.append(f'word op{stage} = A:{lookup}.s{stage}_op[2:0]')
        lines.append(f'word primary{stage} = A:{lookup}.s{stage}_primary')
        lines.append(f'word entry{stage} = A:{lookup}.s{stage}_entry[4:0]')
    tlp = {stage: f"(op{stage} == 3'd{OP_TLP})" for stage in (1, 2, 3)}
    stale = {stage: '' for stage in (1, 2, 3)}
    entry_words = []
    for entry in range(ENTRIES):
        entry_words.append([f'word valid{entry} = A:{queue}.g_entry[{entry}].valid_q',
                            f'word busy{entry} = A:{queue}.g_entry[{entry}].busy_q'])

    # The stale terms name every entry, so their words come first
    if reset_copy:
        for words in entry_words:
            lines.extend(words)
        entry_words = [[] for entry in range(ENTRIES)]
        lines.append(f'word reset_copy = A:{queue}.rst_copy_n')
        lines.append(f'inv reset_copy | (~{tlp[1]} & ~{tlp[2]} & ~{tlp[3]})')
        empty = ' & '.join(f'~valid{entry}' for entry in range(ENTRIES))
        for stage in (1, 2, 3):
            ahead = ''.join(f' & ~{tlp[later]}' for later in range(stage + 1, 4))
            stale[stage] = f' | ({empty} & ~head_valid & ~select_valid{ahead})'
    for entry in range(ENTRIES):
        lines.extend(entry_words[entry])
        head = f"(head_valid & (head_entry == 5'd{entry}))"
        picked = f"(select_valid & (select_entry == 5'd{entry}))"
        lines.append(f'inv ~{head} | (valid{entry} & ~busy{entry})')
        lines.append(f'inv ~{picked} | (valid{entry} & ~busy{entry} & ~{head})')
        stages = {stage: f"({tlp[stage]} & ~primary{stage} & (entry{stage} == 5'd{entry}))"
                  for stage in (1, 2, 3)}
        for stage in (1, 2, 3):
            lines.append(f'inv ~{stages[stage]} | (valid{entry} & busy{entry}){stale[stage]}')
        lines.append(f'inv ~({stages[1]} & {stages[2]})')
        lines.append(f'inv ~({stages[1]} & {stages[3]})')
        lines.append(f'inv ~({stages[2]} & {stages[3]})')
    return lines


def entry_waits(netlist):
    return entries(netlist, (('flag_q', 1), ('state_q', 2), ('mshr_q', 3), ('wait_posted_q', 1), ('wait_completion_q', 1)),
                   start=True)


def replay_reset_copy(netlist):
    return replay(netlist, reset_copy=True)


def clock_gates(netlist):
    return [match.group(1).lstrip('\\') for match in re.finditer(r'ICG\w+\s+(\\\S+|\S+)\s*\(', open(netlist).read())]


def fill_buffer(netlist):
    outputs = flop_outputs(netlist)
    registers = (('buffer_tag', 3), ('buffer_poison', 1), ('buffer_rid', 16), ('buffer_pasid_valid', 1),
                 ('buffer_pasid', 20), ('buffer_region', 31), ('buffer_perm', 64))
    lines = []
    for name, width in (('buffer_loaded', 1), ('buffer_valid', 1), ('target_victim', 1), ('line_key_match', 1),
                        ('mmu_fill_rsp_ready', 1), ('phase', 3)):
        for bit in range(width):
            register = name + (f'[{bit}]' if width > 1 else '')
            word = name + (f'_{bit}' if width > 1 else '')
            lines.append(f'word a_{word} = A:{register}')
            lines.append(f'word b_{word} = B:{register_net(outputs, register)}')
    terms = []
    for name, width in registers:
        for bit in range(width):
            register = name + (f'[{bit}]' if width > 1 else '')
            word = f'{name}_{bit}'
            lines.append(f'word a_{word} = A:{register}')
            lines.append(f'word b_{word} = B:{register_net(outputs, register)}')
            terms.append(f'(a_{word} == ~b_{word})')
    a_idle = '(~a_phase_0 & ~a_phase_1 & ~a_phase_2)'
    b_idle = '(b_phase_0 & b_phase_1 & b_phase_2)'
    lines += [
        'inv a_buffer_loaded == ~b_buffer_loaded',
        'inv a_buffer_valid == ~b_buffer_valid',
        'inv (a_phase_0 == ~b_phase_0) & (a_phase_1 == ~b_phase_1) & (a_phase_2 == ~b_phase_2)',
        'inv a_target_victim == ~b_target_victim',
        'inv ~a_buffer_loaded | (' + ' & '.join(terms) + ')',
        f'inv a_buffer_loaded | ({a_idle} & ~a_buffer_valid & ~a_target_victim)',
        f'inv ~b_buffer_loaded | ({b_idle} & b_buffer_valid & b_target_victim)',
        f'inv {a_idle} | a_buffer_valid',
        'inv ~a_buffer_valid | a_buffer_loaded',
        f'inv {a_idle} | (a_line_key_match == ~b_line_key_match)',
        'inv a_mmu_fill_rsp_ready == ~b_mmu_fill_rsp_ready',
        'word a_gate = A:@q:u_buffer_gate.u_icg',
        'word b_gate = B:@q:u_buffer_gate.u_icg',
        'inv (a_gate == b_gate) | (~a_buffer_loaded & ~a_mmu_fill_rsp_ready)',
    ]

    # Every other register and clock gate agrees with its namesake
    named = {name for name, width in registers} | {'buffer_loaded', 'buffer_valid', 'target_victim', 'line_key_match',
                                                     'mmu_fill_rsp_ready', 'phase'}
    for index, instance in enumerate(sorted(outputs)):
        register = instance.split('$')[0]
        if re.sub(r'\[\d+\]$', '', register) in named:
            continue
        lines.append(f'word a_same{index} = A:{register}')
        lines.append(f'word b_same{index} = B:{outputs[instance]}')
        lines.append(f'inv a_same{index} == ~b_same{index}')
    for index, gate in enumerate(clock_gates(netlist)):
        if gate != 'u_buffer_gate.u_icg':
            lines.append(f'word a_gate{index} = A:@q:{gate}')
            lines.append(f'word b_gate{index} = B:@q:{gate}')
            lines.append(f'inv a_gate{index} == b_gate{index}')
    return lines


def fill_buffer_block(netlist):
    outputs = flop_outputs(netlist)
    lines = [
        f"word loaded = B:{register_net(outputs, 'u_fill.buffer_loaded')}",
        'word phase = A:u_fill.phase[2:0]',
        'word buffer_valid = A:u_fill.buffer_valid',
        'word op = A:u_lookup.s1_op[2:0]',
        'word line_write = A:u_lookup.s1_line_write[7:0]',
        'word tag_write = A:u_lookup.s1_tag_write[3:0]',
        'word write_mode = A:u_lookup.s1_write_mode[1:0]',
        'word poison = A:u_regs.poison_q',
    ]
    idle = ["(phase == 3'd0)", '~buffer_valid', f"(op != 3'd{OP_INSTALL_READ})", f"(op != 3'd{OP_INSTALL_WRITE})",
            "(line_write == 8'd0)", f"((tag_write == 4'd0) | (write_mode == 2'd{WRITE_SWEEP}) | (write_mode == 2'd{WRITE_CLEAR}))",
            '~poison']
    lines.append('inv ~loaded | (' + ' & '.join(idle) + ')')
    return lines


def init_closed(netlist):
    lines = [
        'word init_done = A:u_sweep.init_done',
        'word rx_ready = A:u_ingress.tl_rx_ready',
        'word skid_0 = A:u_ingress.valid_0',
        'word skid_1 = A:u_ingress.valid_1',
        'word fill3 = A:u_lookup.s3_fill',
        'word phase = A:u_fill.phase[2:0]',
        'word head_valid = A:u_hold_queue.head_valid',
        'word select_valid = A:u_hold_queue.select_valid',
    ]
    closed = ['~rx_ready', '~skid_0', '~skid_1', '~fill3', "(phase == 3'd0)", '~head_valid', '~select_valid']
    for stage in (1, 2, 3):
        lines.append(f'word op{stage} = A:u_lookup.s{stage}_op[2:0]')
        closed.append(f"(op{stage} != 3'd{OP_TLP})")
    for mshr in range(8):
        lines.append(f'word mshr{mshr} = A:u_fill.g_mshr[{mshr}].valid_q')
        closed.append(f'~mshr{mshr}')
    for entry in range(ENTRIES):
        lines.append(f'word entry{entry} = A:u_hold_queue.g_entry[{entry}].valid_q')
        closed.append(f'~entry{entry}')
    lines.append('inv init_done | (' + ' & '.join(closed) + ')')
    return lines


KINDS = {'entries': entries, 'entries_poison': entries_poison, 'entries_reset_copy': entries_reset_copy, 'entry_waits': entry_waits, 'replay': replay,
         'replay_reset_copy': replay_reset_copy, 'fill_buffer': fill_buffer,
         'fill_buffer_block': fill_buffer_block, 'init_closed': init_closed}

if __name__ == '__main__':
    if len(sys.argv) != 3 or sys.argv[1] not in KINDS:
        sys.exit('usage: proof_hints.py ' + '|'.join(KINDS) + ' NETLIST')
    print('\n'.join(KINDS[sys.argv[1]](sys.argv[2])))
