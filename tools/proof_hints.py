#!/usr/bin/env python3
"""Hint lines for eqcheck's mutant proofs: proof_hints.py KIND NETLIST > HINTS.lec

Design A is the golden reference, named as in the RTL. Design B is the
synthesized netlist, whose registers are read at the QN net of their
flip-flop, so a B word holds the complement of the register. eqcheck proves
every inv line before it uses it. A start line only proposes a power-up
value, and eqcheck still proves that every power-up leads into the relation.

entries: hold queue entries that are not valid may differ in their flag,
verdict state and MSHR number, and agree while valid.
entries_reset_copy: the same for the speed grade's queue, which resets one
cycle after rst_n, so its first cycle of reset can still run from the
power-up state. The start lines let each design start from the other's
power-up values of these registers.
entry_waits: the same as entries_reset_copy, and the entries' order wait
flags too.
replay: in the block, the replay head and the picked candidate are valid
entries that are not in flight, and every replay in S1 to S3 belongs to a
valid entry in flight, one stage per entry.
replay_reset_copy: the same for the speed grade, whose hold queue resets one
cycle after the lookup. A reset of one cycle can leave a replay in flight
whose entry the queue has cleared since. Such a stale replay is allowed
while the queue holds no valid entry, no head and no pick, and while no TLP
is ahead of it. While the queue's reset copy is low the lookup's stages hold
no TLP.
"""

import re
import sys

ENTRIES = 32
OP_TLP = 1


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


def entries_reset_copy(netlist):
    return entries(netlist, start=True)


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


KINDS = {'entries': entries, 'entries_reset_copy': entries_reset_copy, 'entry_waits': entry_waits, 'replay': replay,
         'replay_reset_copy': replay_reset_copy}

if __name__ == '__main__':
    if len(sys.argv) != 3 or sys.argv[1] not in KINDS:
        sys.exit('usage: proof_hints.py ' + '|'.join(KINDS) + ' NETLIST')
    print('\n'.join(KINDS[sys.argv[1]](sys.argv[2])))
