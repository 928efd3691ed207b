#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
PASS_THROUGH = re.compile(r'^(BUF|HB\d|INV|CKINV)')


def read_netlist(text):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire'):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith('rd_out'):
                drivers[net] = (name, pin)
    return cells, drivers


def trace_back(net, cells, drivers):
    inversions = 0
    while net in drivers:
        name, _ = drivers[net]
        master, pins, _ = cells[name]
        if not PASS_THROUGH.match(master):
            return net, name, inversions
        if master.startswith(('INV', 'CKINV')):
            inversions += 1
        net = pins['A']
    return net, None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--port', default='hreadyout')
    parser.add_argument('--reset', default='hresetn', help='active-low reset port')
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells, drivers = read_netlist(text)

    _, flop, _ = trace_back(args.port, cells, drivers)
    if flop is None or 'D' not in cells[flop][1]:
        sys.exit(f'reset_cut: {args.port} is not driven by a flop through buffers')
    _, gate, _ = trace_back(cells[flop][1]['D'], cells, drivers)
    if gate is None:
        sys.exit(f'reset_cut: D of {flop} has no driving gate')

    master, pins, (start, end) = cells[gate]
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            continue
        root, root_cell, inversions = trace_back(net, cells, drivers)
        if root_cell is None and root == args.reset:
            inactive = "1'b0" if inversions % 2 else "1'b1"
            break
    else:
        sys.exit(f'reset_cut: no input of {gate} ({master}) comes from {args.reset}')

    body = re.sub(r'\.' + pin + r'\([^()]*\)', f'.{pin}({inactive})', text[start:end], count=1)
    with open(args.output, 'w') as output:
        output.write(text[:start] + body + text[end:])
    flop_name = flop.lstrip('\\')
    print(f'reset_cut: {args.port} from {flop_name}, {master} {gate}.{pin} {net} -> {inactive}')


if __name__ == '__main__':
    main()
