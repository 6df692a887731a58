#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLOP = re.compile(r'^\s*(SDF[HL]x\d+|DFFASRHQNx\d+|DFFH?QNx\d+)_ASAP7_75t_[A-Z]+\s+(\\\S+|\S+)\s*\(')
SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
INDEX = re.compile(r'\[\d+\]')
ENTRY = re.compile(r'^([01xzXZ]) (\S+)$')
SPARE_PREFIX = 'spare_'


def netlist_flops(netlist, registers):
    names = []
    with open(netlist) as text:
        for line in text:
            match = FLOP.match(line)
            if match:
                names.append(match.group(2).lstrip('\\'))
    # Spare flops have no register in the RTL and their clock is tied off,
    # so they are left out of both runs. A spare that a revision put to use
    # is named with its RTL register.
    return [name for name in names if not name.startswith(SPARE_PREFIX) or name in registers]


def write(args):
    registers = dict(pair.split('=', 1) for pair in args.register)
    names = netlist_flops(args.netlist, registers)
    missing = set(registers) - set(names)
    if missing:
        sys.exit(f'flop census: {", ".join(sorted(missing))} not in {args.netlist}')
    if not names:
        sys.exit(f'flop census: no flops in {args.netlist}')

    # The census is bound into the testbench and written when the run finishes
    lines = ['module reset_x_census;', '  string path;', '  int file;', '', '  final begin',
             '    if (!$value$plusargs("census=%s", path)) $fatal(1, "flop census: no +census file");',
             '    file = $fopen(path, "w");']
    for name in names:
        if args.rtl:
            reference = 'reset_x_tb.dut.' + registers.get(name, SUFFIX.sub('', name))
        else:
            reference = f'reset_x_tb.dut.\\{name} .QN'
        lines.append(f'    $fdisplay(file, "%b {name}", {reference});')
    lines += ['    $fclose(file);', '  end', '', 'endmodule', '', 'bind reset_x_tb reset_x_census u_census ();']
    with open(args.output, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def read(path):
    values = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            match = ENTRY.match(line.rstrip('\n'))
            if not match:
                sys.exit(f'flop census: {path}:{number} is not a census line')
            values[match.group(2)] = match.group(1).lower() in 'xz'
    if not values:
        sys.exit(f'flop census: {path} is empty')
    return values


def register(name):
    return INDEX.sub('[*]', SUFFIX.sub('', name))


def compare(args):
    netlist = read(args.netlist_census)
    rtl = read(args.rtl_census)
    if netlist.keys() != rtl.keys():
        sys.exit('flop census: the two runs list different flops')

    netlist_only = collections.Counter(register(n) for n in netlist if netlist[n] and not rtl[n])
    rtl_only = collections.Counter(register(n) for n in netlist if rtl[n] and not netlist[n])
    print(f'census: {len(netlist)} flops, {sum(netlist.values())} unknown at the end in the netlist, '
          f'{sum(rtl.values())} in the RTL')
    for label, groups in (('netlist', netlist_only), ('RTL', rtl_only)):
        print(f'census: {sum(groups.values())} flops unknown in the {label} run only')
        for name, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
            print(f'census:   {count:5d} {name}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    writer = commands.add_parser('write', help='write the census module for a netlist')
    writer.add_argument('netlist')
    writer.add_argument('output')
    writer.add_argument('--rtl', action='store_true', help='read the RTL registers the flops came from')
    writer.add_argument('--register', action='append', default=[], metavar='SPARE=REGISTER',
                        help='a spare flop in use and the RTL register it holds')
    comparer = commands.add_parser('compare', help='list flops unknown in one run and known in the other')
    comparer.add_argument('netlist_census')
    comparer.add_argument('rtl_census')
    args = parser.parse_args()
    if args.command == 'write':
        write(args)
    else:
        compare(args)


if __name__ == '__main__':
    main()
