#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import read_chains


def instance_pattern(name):
    escaped = '\\' + name + ' ' if re.search(r'[^\w]', name) else name
    return re.compile(r'^\s*\w+\s+' + re.escape(escaped) + r'\s*\((.*?)\);', re.S | re.M)


def pin_net(body, pin):
    match = re.search(r'\.' + pin + r'\(([^()]*)\)', body)
    if not match:
        sys.exit(f'no pin {pin}')
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('chains')
    parser.add_argument('output')
    parser.add_argument('--chain', type=int, default=5)
    parser.add_argument('--position', type=int, default=300)
    parser.add_argument('--source', choices=['flop', 'low'], default='flop',
                        help='flop: QN of the flop two places back; low: a constant 0')
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = chains[args.chain]['flops']
    if not 2 <= args.position < len(flops):
        sys.exit(f'position {args.position} is not in 2..{len(flops) - 1}')
    text = open(args.netlist).read()

    target = instance_pattern(flops[args.position]).search(text)
    if not target:
        sys.exit(f'{flops[args.position]} not found in {args.netlist}')
    if args.source == 'flop':
        source = instance_pattern(flops[args.position - 2]).search(text)
        if not source:
            sys.exit(f'{flops[args.position - 2]} not found in {args.netlist}')
        new_net = pin_net(source.group(1), 'QN')
    else:
        new_net = "1'b0"

    # an escaped name ends at white space, so the pin's closing bracket must not touch it
    if new_net.startswith('\\'):
        new_net += ' '

    body = target.group(1)
    old_net = pin_net(body, 'SI')
    new_body = re.sub(r'\.SI\([^()]*\)', lambda match: f'.SI({new_net})', body, count=1)
    start, end = target.span(1)
    with open(args.output, 'w') as output:
        output.write(text[:start] + new_body + text[end:])
    print(f'scan_break: chain {args.chain} position {args.position} ({flops[args.position]}) SI {old_net} -> {new_net.strip()}')


if __name__ == '__main__':
    main()
