#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace('\\', '')] = float(match.group(2))
    return activity


def read_registers(path):
    registers = []
    with open(path) as lines:
        header = lines.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            sys.exit(f'{path}: unexpected header {header}')
        total = header.index('total_w')
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if re.match(r'sg13g2_s?dfr', fields[1]):
                registers.append((fields[0], float(fields[total])))
    return registers


def group_name(instance):
    name = re.sub(r'\[\d+\]', '[]', instance)
    return re.sub(r'(_reg)?\$_DFF.*$', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True, help='power/instances.tsv of a sign-off run')
    parser.add_argument('--activity', required=True, help='activity/activity.tcl of the same run')
    parser.add_argument('--clock-rate', type=float, default=2e8, help='edges per second of free clk_core')
    parser.add_argument('--bus-clock-rate', type=float, default=0.9985e8, help='edges per second of free hclk')
    parser.add_argument('--bus-prefix', nargs='*', default=['u_ahb.', 'u_bus_reset.'], help='instances on hclk')
    parser.add_argument('--quiet-ratio', type=float, default=0.01, help='output edges per clock edge counted as quiet')
    parser.add_argument('--rows', type=int, default=30)
    parser.add_argument('--all', action='store_true', help='list every free group, quiet or not')
    arguments = parser.parse_args()

    activity = read_activity(arguments.activity)
    registers = read_registers(arguments.instances)
    if not registers or not activity:
        sys.exit('no registers or no activity read')

    missing = [name for name, _ in registers if name + '.CLK' not in activity]
    if missing:
        sys.exit(f'{len(missing)} registers without clock activity, first {missing[0]}')

    def clock_rate(name):
        on_bus = any(name.startswith(prefix) for prefix in arguments.bus_prefix)
        return arguments.bus_clock_rate if on_bus else arguments.clock_rate

    free = [(name, power) for name, power in registers if activity[name + '.CLK'] >= 0.95 * clock_rate(name)]
    gated = [(name, power) for name, power in registers if activity[name + '.CLK'] < 0.95 * clock_rate(name)]
    quiet = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, power in free:
        output = activity.get(name + '.Q', 0.0)
        if arguments.all or output < arguments.quiet_ratio * clock_rate(name):
            group = quiet[group_name(name)]
            group[0] += 1
            group[1] += power
            group[2] += output

    print(f'registers {len(registers)}, {sum(p for _, p in registers) * 1e3:.3f} mW')
    print(f'on gated clocks {len(gated)}, {sum(p for _, p in gated) * 1e3:.3f} mW')
    print(f'on free clocks {len(free)}, {sum(p for _, p in free) * 1e3:.3f} mW')
    count = sum(group[0] for group in quiet.values())
    power = sum(group[1] for group in quiet.values())
    if arguments.all:
        print(f'free, every group: {count}, {power * 1e3:.3f} mW')
    else:
        print(f'free, output changing on under {arguments.quiet_ratio:.0%} of clock edges: {count}, {power * 1e3:.3f} mW')
    print(f'{"register":64} {"bits":>5} {"uW":>8} {"Q edges/s per bit":>18}')
    for name, (bits, power, output) in sorted(quiet.items(), key=lambda item: -item[1][1])[:arguments.rows]:
        print(f'{name[:64]:64} {bits:5d} {power * 1e6:8.1f} {output / bits:18.3g}')


if __name__ == '__main__':
    main()
