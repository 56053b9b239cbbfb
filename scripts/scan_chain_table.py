#!/usr/bin/env python3
# Scan chain tables

import argparse
import csv
import json
import re
import sys

# The hclk mux passes scan_clk in both test modes, so the hclk chains capture on it
CAPTURE_CLOCK = {'hclk': 'scan_clk'}

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)')


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    # Index the pins of every instance, and every net's loads
    with open(path) as handle:
        text = handle.read()
    pins_of = {}
    loads_of = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        pins_of[name] = (master, pins)
        for pin, net in pins.items():
            loads_of.setdefault(net, []).append((name, pin))
    return pins_of, loads_of


def follow(net, target, pins_of, loads_of, depth=24):
    # Search from a net through buffers and inverter pairs for a target (instance, pin) or net.
    # The hold repair may pad a scan path with pairs of inverters where delay cells are barred,
    # so a target counts only where an even number of inverters lies before it.
    frontier = [(net, False)]
    for _ in range(depth):
        reached = []
        for current, inverted in frontier:
            if not inverted and (current == target or target in loads_of.get(current, [])):
                return True
            for inst, pin in loads_of.get(current, []):
                master, pins = pins_of[inst]
                if pin == 'A' and 'Y' in pins and re.match(r'(BUF|HB)', master):
                    reached.append((pins['Y'], inverted))
                elif pin == 'A' and 'Y' in pins and re.match(r'INV', master):
                    reached.append((pins['Y'], not inverted))
        if not reached:
            return False
        frontier = reached
    return False


def trace_chains(chains, netlist):
    # Check that every chain runs through its flops in order in the netlist
    pins_of, loads_of = read_netlist(netlist)
    print('scan table: read %d instances from %s' % (len(pins_of), netlist))
    faults = 0
    for chain in chains:
        previous = chain['scan_in']
        for flop in chain['flops']:
            if flop not in pins_of:
                print('scan table: chain %d names %s, which is not in the netlist' % (chain['index'], flop))
                faults += 1
                break
            if not follow(previous, (flop, 'SI'), pins_of, loads_of):
                print('scan table: chain %d does not reach %s SI from %s' % (chain['index'], flop, previous))
                faults += 1
                break
            previous = pins_of[flop][1]['QN']
        else:
            if not follow(previous, chain['scan_out'], pins_of, loads_of):
                print('scan table: chain %d does not reach %s' % (chain['index'], chain['scan_out']))
                faults += 1
    return faults


def def_name(name):
    return re.sub(r'([\[\]/])', r'\\\1', name)


def write_def(path, description, chains):
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             'DESIGN %s ;' % description['design'], '',
             'SCANCHAINS %d ;' % len(chains)]
    for chain in chains:
        lines.append('  - chain_%d' % chain['index'])
        lines.append('    + PARTITION %s MAXBITS %d' % (chain['clock'], description['max_length']))
        lines.append('    + COMMONSCANPINS ( IN SI ) ( OUT QN )')
        lines.append('    + START PIN %s' % chain['scan_in'])
        lines.append('    + ORDERED')
        names = [def_name(flop) for flop in chain['flops']]
        for first in range(0, len(names), 4):
            lines.append('      ' + ' '.join(names[first:first + 4]))
        lines.append('    + STOP PIN %s ;' % chain['scan_out'])
    lines += ['END SCANCHAINS', '', 'END DESIGN', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))
    print('scan table: scan DEF of %d chains written to %s' % (len(chains), path))


def write_table(path, chains):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['chain', 'domain', 'capture_clock', 'shift_clock', 'scan_in', 'scan_out',
                         'length', 'first_flop', 'last_flop'])
        for chain in chains:
            writer.writerow([chain['index'], chain['clock'], CAPTURE_CLOCK.get(chain['clock'], chain['clock']),
                             'scan_clk', chain['scan_in'], chain['scan_out'], chain['length'],
                             chain['flops'][0], chain['flops'][-1]])
    print('scan table: chain table written to %s' % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True, help='scan chain description (JSON)')
    parser.add_argument('--override', help='JSON with chain fields that replace the description')
    parser.add_argument('--ports', type=int, default=32)
    parser.add_argument('--out', help='length table of the shift test (hex)')
    parser.add_argument('--netlist', help='final netlist, in which every chain is traced')
    parser.add_argument('--table', help='chain table (CSV)')
    parser.add_argument('--def', dest='def_path', help='scan DEF with the SCANCHAINS section')
    args = parser.parse_args()

    with open(args.chains) as handle:
        description = json.load(handle)
    chains = {chain['index']: dict(chain) for chain in description['chains']}

    # Check that each chain's length counts its flops, before a test case edits either
    for index, chain in sorted(chains.items()):
        if chain['length'] != len(chain['flops']):
            print('scan table: chain %d has length %d for %d flops' % (index, chain['length'], len(chain['flops'])))
            return 1

    # Apply the edits of a test case
    if args.override:
        with open(args.override) as handle:
            for edit in json.load(handle)['chains']:
                chains[edit['index']].update(edit)
                print('scan table: chain %d takes %s from %s' % (edit['index'],
                      {key: value for key, value in edit.items() if key != 'index'}, args.override))

    # Check that each chain names its own ports and stays within the length limit
    tied = set(description.get('tied_low', []))
    rows = []
    for port in range(args.ports):
        chain = chains.get(port)
        if chain is None:
            if 'scan_out[%d]' % port not in tied:
                print('scan table: scan_out[%d] is neither a chain nor tied low' % port)
                return 1
            rows.append((0, 0))
            continue
        if chain['scan_in'] != 'scan_in[%d]' % port or chain['scan_out'] != 'scan_out[%d]' % port:
            print('scan table: chain %d does not run from scan_in[%d] to scan_out[%d]' % (port, port, port))
            return 1
        length = chain['length']
        if length <= 0 or length > description['max_length']:
            print('scan table: chain %d has length %d' % (port, length))
            return 1
        inversions = length if description['inverting'] else 0
        rows.append((length, inversions))
    ordered = [chains[index] for index in sorted(chains)]

    # Trace the chains in the netlist
    if args.netlist:
        faults = trace_chains(ordered, args.netlist)
        if faults:
            print('scan table: FAIL, %d chains differ from the netlist' % faults)
            return 1
        print('scan table: every chain runs in order in the netlist')

    # One line a port: length and number of inverting stages, in hex
    if args.out:
        with open(args.out, 'w') as handle:
            for length, inversions in rows:
                handle.write('%03x%03x\n' % (length, inversions))
        print('scan table: %d chains, %d ports tied low, longest %d, written to %s'
              % (len(chains), args.ports - len(chains), max(r[0] for r in rows), args.out))

    if args.table:
        write_table(args.table, ordered)
    if args.def_path:
        write_def(args.def_path, description, ordered)
    return 0


if __name__ == '__main__':
    sys.exit(main())
