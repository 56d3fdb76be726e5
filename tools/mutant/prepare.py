#!/usr/bin/env python3
# ============================================================================
# prepare.py : proof netlists and hints from the two bit-level netlists
# ============================================================================
# prepare.py GOLDEN_BLAST MUTANT_BLAST INVARIANTS OUT_DIR

import re
import sys

VICTIM = r'\u_miss.victim[25]'
MATCH = r'\u_miss.victim_match[2]'
NEIGHBOUR = r'\u_miss.victim[24]'
CELL = re.compile(r'  \\(\$_\w+_)  (\S+) +\(\n(.*?)\n  \);\n', re.S)
GATE = re.compile(r'  ICGx1_ASAP7_75t_R (\S+) +\(\n(.*?)\n  \);\n', re.S)


def pins_of(body):
    return dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body))


def token(net):
    return net + ' ' if net.startswith('\\') else net


def cell_text(kind, name, pins):
    body = ',\n'.join(f'    .{pin}({token(net)})' for pin, net in pins.items())
    return f'  \\{kind}  {name}  (\n{body}\n  );'


def add_to_module(text, wires, cells):
    head_end = text.index(');\n', text.index('module ')) + 3
    text = text[:head_end] + ''.join(f'  wire {token(w)};\n' for w in wires) + text[head_end:]
    return text.replace('\nendmodule', '\n' + '\n'.join(cells) + '\nendmodule', 1)


# ============================================================================
# Mutant: own names for the mutated flip-flops, and unread twins of them
# ============================================================================

# The twins hold what the unchanged RTL holds: the victim bit loads with the
# other bits of its key, and the match flop compares that bit. Nothing reads
# them, so the mutant's outputs stay as they are.
def add_twins(text):
    cells = {name: (kind, pins_of(body)) for kind, name, body in CELL.findall(text)}
    _, victim = cells[VICTIM + '$_DFFE_PP_']
    _, match = cells[MATCH + '$_DFF_P_']
    _, neighbour = cells[NEIGHBOUR + '$_DFFE_PP_']

    for old, new in ((VICTIM, r'\mutant_victim'), (MATCH, r'\mutant_match')):
        text = text.replace(old + '$_', new + '$_').replace(old + ' ', new + ' ')

    driver, readers = {}, {}
    for kind, pins in cells.values():
        if 'Y' in pins:
            driver[pins['Y']] = (kind, pins)
            for pin in ('A', 'B', 'S'):
                if pin in pins:
                    readers.setdefault(pins[pin], []).append(pins['Y'])
    after_victim, stack = set(), [VICTIM]
    while stack:
        for net in readers.get(stack.pop(), []):
            if net not in after_victim:
                after_victim.add(net)
                stack.append(net)
    cone, stack = set(), [match['D']]
    while stack:
        net = stack.pop()
        if net in cone or net not in after_victim:
            continue
        cone.add(net)
        stack.extend(n for p, n in driver[net][1].items() if p != 'Y')

    def twin_net(net):
        return '\\twin.' + net.lstrip('\\') if net in cone else net

    new_cells = []
    for net in sorted(cone):
        kind, pins = driver[net]
        new_pins = {pin: twin_net(n) for pin, n in pins.items()}
        new_cells.append(cell_text(kind, '\\twin.' + net.lstrip('\\'), new_pins))
    new_cells.append(cell_text('$_DFFE_PP_', VICTIM + '$_DFFE_PP_',
                               {'C': victim['C'], 'D': victim['D'], 'E': neighbour['E'], 'Q': VICTIM}))
    new_cells.append(cell_text('$_DFF_P_', MATCH + '$_DFF_P_',
                               {'C': match['C'], 'D': twin_net(match['D']), 'Q': MATCH}))
    wires = [VICTIM, MATCH] + [twin_net(net) for net in sorted(cone)]
    return add_to_module(text, wires, new_cells), len(cone)


# ============================================================================
# Both netlists: the victim bit and its match as extra outputs
# ============================================================================

# The golden shows its own flip-flops there and the mutant its twins, so the
# twins are read and the search pairs them. Two more outputs make the claim
# stronger, not weaker.
def add_outputs(text):
    header = text.index('module xcc(') + len('module xcc(')
    text = text[:header] + 'proof_victim, proof_match, ' + text[header:]
    first_port = text.index('\n  input ', header)
    text = text[:first_port] + '\n  output proof_victim;\n  output proof_match;' + text[first_port:]
    return text.replace('\nendmodule', f'\n  assign proof_victim = {token(VICTIM)};\n'
                        f'  assign proof_match = {token(MATCH)};\nendmodule', 1)


# ============================================================================
# Both netlists: clock gates read as enables
# ============================================================================

# Each flip-flop behind a clock gate takes the root clock and the gate's
# enable. The hint step gives the gate's latch a state of its own, which no
# hint can name.
def gates_to_enables(text):
    gates = {}
    for name, body in GATE.findall(text):
        pins = pins_of(body)
        gates[pins['GCLK']] = (name.lstrip('\\'), pins)
    text = GATE.sub('', text)
    wires, cells, used = [], [], set()

    def replace(match):
        kind, name, body = match.group(1), match.group(2), match.group(3)
        pins = pins_of(body)
        if pins.get('C') not in gates:
            return match.group(0)
        gate, gate_pins = gates[pins['C']]
        enable = f'\\{gate}.enable'
        if enable not in used:
            used.add(enable)
            wires.append(enable)
            cells.append(cell_text('$_OR_', f'\\{gate}.or', {'A': gate_pins['ENA'], 'B': gate_pins['SE'], 'Y': enable}))
        if kind == '$_DFFE_PP_':
            both = f'\\{name.lstrip(chr(92))}.enable'
            wires.append(both)
            cells.append(cell_text('$_AND_', f'\\{name.lstrip(chr(92))}.and', {'A': enable, 'B': pins['E'], 'Y': both}))
            enable = both
        new_pins = {'C': gate_pins['CLK'], 'D': pins['D'], 'E': enable, 'Q': pins['Q']}
        return cell_text('$_DFFE_PP_', name, new_pins) + '\n'

    text = CELL.sub(replace, text)
    return add_to_module(text, wires, cells), len(gates)


# ============================================================================
# Hints: the invariants with their words bit by bit
# ============================================================================

def expand_word(line):
    found = re.match(r'(word \w+ += )([AB]):(\S+)\[(\d+):(\d+)\]\s*$', line)
    if not found:
        return line
    head, side, name, high, low = found.groups()
    return head + ' '.join(f'{side}:{name}[{bit}]' for bit in range(int(high), int(low) - 1, -1))


# The low fields of the pipeline ops are read late or not at all, and the
# search pairs them by name only when told.
def pipeline_maps(golden, mutant):
    def names(text):
        return set(q.strip().lstrip('\\') for q in re.findall(r'\.Q\(([^()]*)\)', text))
    both = names(golden) & names(mutant)
    lines = []
    for stage in ('r2', 'r3', 'r4', 'r5'):
        for bit in range(40):
            name = f'u_xpipe.{stage}[{bit}]'
            if name in both:
                index = len(lines) // 3
                lines += [f'word pipe_a{index} = A:{name}', f'word pipe_b{index} = B:{name}',
                          f'map pipe_a{index} = pipe_b{index}']
    return lines


# ============================================================================
# Netlists and hints
# ============================================================================

golden_path, mutant_path, invariants_path, out_dir = sys.argv[1:5]
golden = open(golden_path).read()
mutant = open(mutant_path).read()

mutant, cone = add_twins(mutant)
golden = add_outputs(golden)
mutant = add_outputs(mutant)
golden, golden_gates = gates_to_enables(golden)
mutant, mutant_gates = gates_to_enables(mutant)
open(f'{out_dir}/golden.v', 'w').write(golden)
open(f'{out_dir}/mutant.v', 'w').write(mutant)

hints = pipeline_maps(golden, mutant)
hints += [expand_word(line.rstrip('\n')) for line in open(invariants_path)]
open(f'{out_dir}/hints/hints.lec', 'w').write('\n'.join(hints) + '\n')
print(f'twin cone {cone} cells, clock gates {golden_gates} and {mutant_gates}, {len(hints)} hint lines')
