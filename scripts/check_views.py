#!/usr/bin/env python3
# Hand-off view read-back

import argparse
import json
import os
import re
import subprocess
import sys

import klayout.db as db

MODES = ('func', 'capture', 'shift')
CORNERS = ('ss', 'ff')

# Probe ports and the clock of their registers in each mode. The AHB port is held by the
# fabric in both test modes and bounded by a maximum delay there, so it has no clocked
# arc to compare outside func. Shift times only the chain ports.
PROBES = {
    'func': ['setup:phy_rx_data*:phy_clk', 'setup:cli_ready:core_clk', 'setup:ahb_addr*:hclk',
             'output:cli_data*:core_clk', 'output:ahb_rdata*:hclk'],
    'capture': ['setup:phy_rx_data*:phy_clk', 'setup:cli_ready:core_clk',
                'output:cli_data*:core_clk'],
    'shift': [],
}

EDGE = re.compile(r'^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)')
ARRIVAL = re.compile(r'^\s*([-\d.]+)\s+data arrival time')
SLACK = re.compile(r'^\s*([-\d.]+)\s+slack')
POINT = re.compile(r'^(Startpoint|Endpoint): (\S+)')
SETUP_WARNING = re.compile(r'^Warning: There (?:are|is) (\d+) (.*?)\.?$')


def log(text):
    print('views check: %s' % text, flush=True)


def run_session(command, environment, log_path, timeout=900):
    # Run one tool session and keep its output
    full_environment = dict(os.environ, **environment)
    with open(log_path, 'w') as handle:
        try:
            result = subprocess.run(command, env=full_environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    with open(log_path) as handle:
        return status, handle.read()


def parse_arcs(text):
    # Take the worst path of each probe: setup as edge minus slack, or output arrival
    arcs = {}
    for block in re.findall(r'^arc begin (.*?)\n(.*?)^arc end', text, re.M | re.S):
        header, report = block
        kind, ports, clock = header.split()
        lines = report.splitlines()
        edges = [float(match.group(1)) for match in map(EDGE.match, lines) if match]
        arrivals = [float(match.group(1)) for match in map(ARRIVAL.match, lines) if match]
        slacks = [float(match.group(1)) for match in map(SLACK.match, lines) if match]
        points = dict(match.groups() for match in map(POINT.match, lines) if match)
        if not slacks:
            arcs[ports] = None
            continue
        if kind == 'setup':
            arcs[ports] = (edges[-1] - slacks[0], points.get('Startpoint', '?'))
        else:
            arcs[ports] = (arrivals[0], points.get('Endpoint', '?'))
    return arcs


def check_models(args, failures):
    # Link each model with the abstract in the small top and time its probes
    model_arcs = {}
    for mode in MODES:
        for corner in CORNERS:
            model = os.path.join(args.views, '%s_%s_%s.lib' % (args.top, mode, corner))
            log_path = os.path.join(args.work, 'model_%s_%s.log' % (mode, corner))
            environment = {'VIEW_CORNER': corner.upper(), 'VIEW_MODEL': model, 'VIEW_LEF': args.lef,
                           'VIEW_TOP_NETLIST': args.top_netlist,
                           'VIEW_SDC': os.path.join(args.views, '%s_%s.sdc' % (args.top, mode)),
                           'VIEW_PROBES': ' '.join(PROBES[mode])}
            status, text = run_session(['openroad', '-threads', str(args.threads), '-no_splash', '-exit',
                                        'scripts/read_model.tcl'], environment, log_path)
            for line in text.splitlines():
                if line.startswith('read_model: u_block') or 'pins,' in line or 'FAIL' in line:
                    log('%s %s: %s' % (mode, corner, line))
            errors = [line for line in text.splitlines() if re.match(r'(\[ERROR|Error)', line)]
            for line in errors[:5]:
                log('%s %s: %s' % (mode, corner, line))
            if status != 0 or errors or 'read_model: done' not in text or ' 0 unmatched' not in text:
                failures.append('model %s %s did not link with the abstract, see %s' % (mode, corner, log_path))
                continue
            model_arcs[(mode, corner)] = parse_arcs(text)
            log('%s %s: model linked in the top, %d arcs timed' % (mode, corner, len(PROBES[mode])))
    return model_arcs


def check_constraints(args, failures):
    # Read each written mode on the final netlist and collect what remains unset
    remarks = {}
    for mode in MODES:
        sdc = os.path.join(args.views, '%s_%s.sdc' % (args.top, mode))
        log_path = os.path.join(args.work, 'constraints_%s.log' % mode)
        environment = {'VIEW_MODE': mode, 'VIEW_SDC': sdc, 'VIEW_NETLIST': args.netlist, 'VIEW_TOP': args.top}
        status, text = run_session(['sta', '-threads', str(args.threads), '-no_splash', '-exit',
                                    'scripts/read_constraints.tcl'], environment, log_path)
        unmatched = [line for line in text.splitlines() if 'not found' in line]
        errors = [line for line in text.splitlines() if line.startswith('Error')]
        for line in (unmatched + errors)[:10]:
            log('%s: %s' % (mode, line))
        if status != 0 or errors or unmatched or 'read_constraints: %s read' % mode not in text:
            failures.append('constraints of %s: %d unmatched objects, %d errors, exit %s, see %s'
                            % (mode, len(unmatched), len(errors), status, log_path))
        remarks[mode] = [match.groups() for match in map(SETUP_WARNING.match, text.splitlines()) if match]
        for count, remark in remarks[mode]:
            log('%s: %s %s' % (mode, count, remark))
        log('%s: constraints read, %d unmatched objects' % (mode, len(unmatched)))
    return remarks


MODE_CLOCKS = {'func': ('core_clk', 'phy_clk', 'hclk'), 'capture': ('core_clk', 'phy_clk', 'scan_clk'),
               'shift': ('scan_clk',)}
CREATE_CLOCK = re.compile(r'^create_clock\s.*?-name\s+\{?(\w+)\}?.*?-period\s+([\d.]+)')


def check_periods(args, failures):
    # Hold every create_clock of each written mode to the period that the release names
    periods = dict((name, float(value)) for name, value in (pair.split('=') for pair in args.periods.split(',')))
    for mode in MODES:
        sdc = os.path.join(args.views, '%s_%s.sdc' % (args.top, mode))
        found = {}
        with open(sdc) as handle:
            for line in handle:
                match = CREATE_CLOCK.match(line.strip())
                if match:
                    found[match.group(1)] = float(match.group(2))
        for name in MODE_CLOCKS[mode]:
            if name not in found:
                failures.append('constraints of %s define no %s' % (mode, name))
            elif abs(found[name] - periods[name]) > 0.01:
                failures.append('constraints of %s give %s a period of %.3f ps, not %.3f'
                                % (mode, name, found[name], periods[name]))
        log('%s: clock periods %s' % (mode, ', '.join('%s %.1f' % item for item in sorted(found.items()))))


def time_block(args, failures):
    # Time the same probes on the routed block with its parasitics
    block_arcs = {}
    for mode in MODES:
        if not PROBES[mode]:
            continue
        for corner in CORNERS:
            log_path = os.path.join(args.work, 'block_%s_%s.log' % (mode, corner))
            environment = {'VIEW_CORNER': corner.upper(), 'VIEW_MODE': mode, 'VIEW_WORK': args.work,
                           'VIEW_NETLIST': args.netlist, 'VIEW_DESIGN': args.top, 'VIEW_SPEF': args.spef,
                           'VIEW_SDC': os.path.join(args.views, '%s_%s.sdc' % (args.top, mode)),
                           'VIEW_PROBES': ' '.join(PROBES[mode])}
            status, text = run_session(['sta', '-threads', str(args.threads), '-no_splash', '-exit',
                                        'scripts/block_arcs.tcl'], environment, log_path)
            if status != 0 or 'block_arcs: done' not in text:
                failures.append('block timing of %s at %s failed, see %s' % (mode, corner, log_path))
                continue
            block_arcs[(mode, corner)] = parse_arcs(text)
            log('%s %s: block timed with its parasitics' % (mode, corner))
    return block_arcs


def lef_macros(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if words[:1] == ['MACRO']:
                    name = words[1]
                    sizes[name] = None
                elif words[:1] == ['SIZE'] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def check_gds(args, failures):
    # Hold the GDS cells against the abstract and the kit's macros
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    kit = [os.path.join(platform, 'asap7sc7p5t_28_%s_1x_220121a.lef' % vt) for vt in ('R', 'L', 'SL')]
    macros = [os.path.join(platform, name + '.lef') for name in ('fakeregfile_128x64', 'fakeregfile_64x64', 'fakeram7_64x28')]
    block = lef_macros([args.lef])
    known = lef_macros(kit + macros)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    log('GDS %s: top cells %s, %d cells' % (args.gds, ' '.join(tops), layout.cells()))
    if len(tops) != 1 or tops[0] not in block:
        failures.append('GDS top cell %s is not a macro of the abstract (%s)' % (' '.join(tops), ' '.join(block)))
        return
    top = layout.cell(tops[0])
    width = top.bbox().width() * layout.dbu
    height = top.bbox().height() * layout.dbu
    log('GDS %s is %.3f x %.3f um, the abstract %.3f x %.3f um' % ((tops[0], width, height) + block[tops[0]]))
    used = sorted(layout.cell(index).name for index in top.called_cells())
    # Vias of the routing come from the technology and the DEF's own VIAS, not from a macro
    vias = [name for name in used if name.startswith('VIA_')]
    foreign = [name for name in used if name not in known and name not in vias]
    empty = [name for name in used if layout.cell(name).is_empty()]
    log('GDS: %d cells below the top, %d of them vias, %d in no LEF, empty: %s'
        % (len(used), len(vias), len(foreign), ' '.join(empty) or 'none'))
    for name in foreign[:10]:
        failures.append('GDS cell %s is in no LEF' % name)


def check_scan(args, failures):
    # Read the scan DEF over the final DEF, as a test tool does
    log_path = os.path.join(args.work, 'scan_def.log')
    environment = {'VIEW_DEF': args.final_def, 'VIEW_SCAN_DEF': os.path.join(args.views, args.top + '_scan.def')}
    status, text = run_session(['openroad', '-threads', str(args.threads), '-no_splash', '-exit',
                                'scripts/read_scan_def.tcl'], environment, log_path)
    with open(args.chains) as handle:
        expected = len(json.load(handle)['chains'])
    match = re.search(r'read_scan_def: (\d+) chains', text)
    found = int(match.group(1)) if match else None
    log('scan DEF: %s chains read, %d in the chain description' % (found, expected))
    if status != 0 or found != expected:
        failures.append('scan DEF gave %s chains for %d, see %s' % (found, expected, log_path))


def write_table(path, model_arcs, block_arcs):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for probe in PROBES[mode]:
                kind, ports, clock = probe.split(':')
                model = model_arcs.get((mode, corner), {}).get(ports)
                block = block_arcs.get((mode, corner), {}).get(ports)
                label = '%s %s' % ('setup' if kind == 'setup' else 'clock to output', ports.rstrip('*'))
                if model and block:
                    rows.append((mode, corner.upper(), label, clock, '%.1f' % model[0], '%.1f' % block[0],
                                 '%+.1f' % (model[0] - block[0]), model[1], block[1]))
                else:
                    rows.append((mode, corner.upper(), label, clock, 'none' if not model else '%.1f' % model[0],
                                 'none' if not block else '%.1f' % block[0], '', '', ''))
    header = ('Mode', 'Corner', 'Arc', 'Clock', 'Model (ps)', 'Block (ps)', 'Difference', 'Model port', 'Block port')
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--top', default='caph_fxs')
    parser.add_argument('--lef', help='abstract, the views folder\'s own by default')
    parser.add_argument('--gds')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--final-def', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--top-netlist', default='tests/views/views_top.v')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--abstract-only', action='store_true', help='read only the LEF-bound views')
    parser.add_argument('--periods-only', action='store_true', help='check only the clock periods of the constraints')
    parser.add_argument('--periods', default='core_clk=1000,phy_clk=1280,hclk=4000,scan_clk=10000',
                        help='the period in ps that each clock must have in the written constraints')
    args = parser.parse_args()
    args.lef = args.lef or os.path.join(args.views, args.top + '.lef')
    args.gds = args.gds or os.path.join(args.views, args.top + '.gds')
    os.makedirs(args.work, exist_ok=True)
    failures = []

    if args.periods_only:
        check_periods(args, failures)
        for failure in failures:
            log('FAIL %s' % failure)
        log('FAIL, %d periods wrong' % len(failures) if failures else 'PASS, every clock period as named')
        return 1 if failures else 0

    log('abstract %s' % args.lef)
    check_gds(args, failures)
    model_arcs = check_models(args, failures)
    if not args.abstract_only:
        check_constraints(args, failures)
        check_periods(args, failures)
        check_scan(args, failures)
        block_arcs = time_block(args, failures)
        write_table(os.path.join(args.work, 'arcs.txt'), model_arcs, block_arcs)

    for failure in failures:
        log('FAIL %s' % failure)
    if failures:
        log('FAIL, %d reads failed' % len(failures))
        return 1
    log('PASS, every view read back')
    return 0


if __name__ == '__main__':
    sys.exit(main())
