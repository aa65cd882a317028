#!/usr/bin/env python3
"""Wiring of named nets, and the vias it uses, from a DEF file.

The detailed router runs an ECO route in a session read from DEF (see
flow/lib/eco_route.tcl). This script reads that session's DEF and writes
the routes of the nets that it routed, one item a line, for
flow/lib/hold_wires.tcl to encode into the design's database:

    via NAME rule RULE cut W H layers BOTTOM CUT TOP spacing X Y enclosure A B C D rowcol R C [origin X Y] [offset A B C D]
    via NAME rect LAYER X1 Y1 X2 Y2       (one line a rectangle)
    net NAME
    path LAYER RULE                        (RULE is - for the default rule)
    point X Y [EXT]
    via_at NAME
    rect DX1 DY1 DX2 DY2
    end

Any statement of the DEF that it does not know stops it with an error.
"""
import re
import sys


def tokens_of(text):
    return re.findall(r'\(|\)|[^\s()]+', text)


def def_name(name):
    """DEF escapes bus brackets in names."""
    return re.sub(r'\\(.)', r'\1', name)


def read_sections(path):
    vias = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith('VIAS '):
                    section = 'vias'
                elif stripped.startswith('NETS '):
                    section = 'nets'
                continue
            if stripped.startswith('END VIAS') or stripped.startswith('END NETS'):
                section = None
                current = None
                continue
            if stripped.startswith('- '):
                current = [stripped]
                name = def_name(stripped.split()[1])
                (vias if section == 'vias' else nets)[name] = current
            elif current is not None:
                current.append(stripped)
    return vias, nets


def parse_via(name, text):
    tokens = tokens_of(text)[2:]
    out = []
    rule = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ';':
            break
        if token != '+':
            raise SystemExit(f'def_wires: via {name}: unexpected {token}')
        key = tokens[position + 1]
        position += 2
        if key == 'RECT':
            layer = tokens[position]
            values = [v for v in tokens[position + 1:position + 7] if v not in '()']
            out.append(f'via {name} rect {layer} ' + ' '.join(values))
            position += 7
        elif key in ('VIARULE',):
            rule['rule'] = tokens[position]
            position += 1
        elif key in ('CUTSIZE', 'CUTSPACING', 'ROWCOL', 'ORIGIN'):
            rule[key] = tokens[position:position + 2]
            position += 2
        elif key in ('ENCLOSURE', 'OFFSET'):
            rule[key] = tokens[position:position + 4]
            position += 4
        elif key == 'LAYERS':
            rule[key] = tokens[position:position + 3]
            position += 3
        else:
            raise SystemExit(f'def_wires: via {name}: unknown key {key}')
    if rule:
        line = (f"via {name} rule {rule['rule']} cut {' '.join(rule['CUTSIZE'])} layers {' '.join(rule['LAYERS'])}"
                f" spacing {' '.join(rule['CUTSPACING'])} enclosure {' '.join(rule['ENCLOSURE'])}"
                f" rowcol {' '.join(rule.get('ROWCOL', ['1', '1']))}")
        if 'ORIGIN' in rule:
            line += f" origin {' '.join(rule['ORIGIN'])}"
        if 'OFFSET' in rule:
            line += f" offset {' '.join(rule['OFFSET'])}"
        out.append(line)
    return out


def parse_net(name, text, used_vias):
    tokens = tokens_of(text)
    out = [f'net {name}']
    position = tokens.index('+') if '+' in tokens else len(tokens)
    rule = '-'
    routed = False
    while position < len(tokens):
        token = tokens[position]
        if token == ';':
            break
        if token == '+':
            key = tokens[position + 1]
            position += 2
            if key == 'USE' or key == 'SOURCE' or key == 'WEIGHT':
                position += 1
            elif key == 'NONDEFAULTRULE':
                rule = tokens[position]
                position += 1
            elif key == 'ROUTED':
                routed = True
                position = parse_path(tokens, position, rule, out, used_vias, name)
            else:
                raise SystemExit(f'def_wires: net {name}: unknown key {key}')
        elif token == 'NEW':
            position = parse_path(tokens, position + 1, rule, out, used_vias, name)
        else:
            raise SystemExit(f'def_wires: net {name}: unexpected {token}')
    if not routed:
        raise SystemExit(f'def_wires: net {name} has no routes in the DEF')
    out.append('end')
    return out


def parse_path(tokens, position, rule, out, used_vias, name):
    layer = tokens[position]
    out.append(f'path {layer} {rule}')
    position += 1
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token in ('NEW', ';', '+'):
            return position
        if token == '(':
            close = tokens.index(')', position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise SystemExit(f'def_wires: net {name}: point {values}')
            x = last[0] if values[0] == '*' else values[0]
            y = last[1] if values[1] == '*' else values[1]
            if len(values) == 3 and values[2] == '*':
                values = values[:2]
            last = (x, y)
            out.append('point ' + ' '.join([x, y] + values[2:]))
            position = close + 1
        elif token == 'RECT':
            close = tokens.index(')', position)
            out.append('rect ' + ' '.join(tokens[position + 2:close]))
            position = close + 1
        elif token in ('MASK', 'TAPER', 'TAPERRULE', 'STYLE', 'VIRTUAL'):
            raise SystemExit(f'def_wires: net {name}: {token} is not handled')
        else:
            used_vias.add(token)
            out.append(f'via_at {token}')
            position += 1
    return position


def main():
    def_path, names_path, out_path = sys.argv[1:4]
    names = [line.strip() for line in open(names_path) if line.strip()]
    vias, nets = read_sections(def_path)
    used_vias = set()
    lines = []
    for name in names:
        # The list gives the database's names, with the bus brackets
        # escaped as in the DEF; the sections are keyed without escapes.
        key = def_name(name)
        if key not in nets:
            raise SystemExit(f'def_wires: net {name} is not in {def_path}')
        lines += parse_net(name, ' '.join(nets[key]), used_vias)
    via_lines = []
    for via in sorted(used_vias):
        if via in vias:
            via_lines += parse_via(via, ' '.join(vias[via]))
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(via_lines + lines) + '\n')
    print(f'def_wires: {len(names)} nets, {len(via_lines)} via lines, from {def_path}')


if __name__ == '__main__':
    main()
