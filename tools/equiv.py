#!/usr/bin/env python3
"""Equivalence of one level's netlist with its RTL (gatesyn ref, then eqcheck)"""

import argparse
import hashlib
import os
import re
import shutil
import string
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
OUTCOMES = {0: 'equivalent', 1: 'not equivalent', 2: 'no answer'}
PHYSICAL_CELLS = re.compile(r'^\s*(TAPCELL|FILLER|FILLERxp5|DECAP)\w*\s', re.M)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--rtl', required=True, help='source files, separated by spaces')
    parser.add_argument('--include', action='append', default=[])
    parser.add_argument('--parameter', action='append', default=[], help='NAME=VALUE of the top')
    parser.add_argument('--libs', required=True, help='Liberty files, separated by spaces')
    parser.add_argument('--blackbox', action='append', default=[])
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--constant', action='append', default=[], help='NAME=0|1')
    parser.add_argument('--remove-output', action='append', default=[])
    parser.add_argument('--stages', help='synthesis stages folder, a hint for the search')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--wall', type=int, default=1800)
    parser.add_argument('--x-dont-care', action='store_true',
                        help='an X of the RTL may take any value that serves, as synthesis may give it')
    parser.add_argument('--invert-output', help='test of the check: invert the buffer that drives this output')
    return parser.parse_args()


def run(command, log, timeout):
    with open(log, 'w') as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return 'timeout'


def netlist_copy(source, target, removed, invert):
    text = open(source).read()
    header, separator, body = text.partition(');\n')
    if not separator or '(' not in header:
        raise RuntimeError(f'no module header in {source}')
    ports = [port.strip() for port in header[header.index('(') + 1:].split(',')]
    for port in removed:
        if port not in ports:
            raise RuntimeError(f'{source} has no port {port}')
        body, count = re.subn(rf'^ output (\[\d+:\d+\] )?{re.escape(port)};$',
                              lambda match: ' wire ' + (match.group(1) or '') + port + ';', body, count=1, flags=re.M)
        if count != 1:
            raise RuntimeError(f'{source} has no output declaration of {port}')
    kept = [port for port in ports if port not in removed]
    header = header[:header.index('(') + 1] + ',\n    '.join(kept)
    if invert:
        body, count = re.subn(rf'\bBUF(x\w+_ASAP7_75t_\w+) (\S+ \(\.A\(\S+\),\s+\.Y\({re.escape(invert)}\)\))',
                              r'INV\1 \2', body, count=1)
        if count != 1:
            raise RuntimeError(f'no buffer drives {invert} in {source}')
    open(target, 'w').write(header + separator + body)
    return len(PHYSICAL_CELLS.findall(body))


def quoted(items):
    return ', '.join(f"'{item}'" for item in items)


def main():
    args = parse_arguments()
    label = f'{args.name} {args.netlist}'
    expect = 'not equivalent' if args.invert_output else 'equivalent'
    started = time.time()

    def finish(passed, detail):
        print(f'{label}: {"PASS" if passed else "FAIL"}, {detail} ({time.time() - started:.0f} s)')
        print(f'{int(passed)} passed, {int(not passed)} failed')
        return 0 if passed else 1

    for tool in ('gatesyn', 'eqcheck'):
        if not shutil.which(tool):
            return finish(False, f'{tool} is not on PATH')
    if not os.path.isfile(args.netlist):
        return finish(False, 'netlist is missing')
    for source in args.rtl.split() + args.libs.split():
        if not os.path.isfile(source):
            return finish(False, f'{source} is missing')

    # Working folder
    # eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
    # resolved folder with every input one folder below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, 'in')
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Reference
    command = ['gatesyn', 'ref', '--top', args.top, '--threads', str(args.threads),
               '-o', os.path.join(inputs, 'ref.v'), '--findings', os.path.join(inputs, 'ref.findings')]
    for lib in args.libs.split():
        command += ['--lib', lib]
    for box in args.blackbox:
        command += ['--blackbox', box]
    for port in args.remove_output:
        command += ['--remove-port', port]
    for folder in args.include:
        command += ['-I', folder]
    for parameter in args.parameter:
        command += ['-G', parameter]
    command += args.rtl.split()
    code = run(command, os.path.join(work, 'ref.log'), 600)
    if code != 0 or not os.path.isfile(os.path.join(inputs, 'ref.v.boxes')):
        return finish(False, f'reference not written (gatesyn exit {code}, see {work}/ref.log)')

    # Netlist less the scan outputs
    try:
        physical = netlist_copy(args.netlist, os.path.join(inputs, 'net.v'), args.remove_output, args.invert_output)
    except (OSError, RuntimeError) as error:
        return finish(False, str(error))

    # Synthesis stages as hints. A level synthesized with a black box names a module that its
    # stages do not define, and the checker then leaves every stage out, so the reference's
    # box declarations are appended to each stage's copy.
    hints = []
    if args.stages:
        if not os.path.isdir(args.stages):
            return finish(False, f'stages folder {args.stages} is missing')
        stages = os.path.join(inputs, 'stages')
        shutil.copytree(args.stages, stages)
        if args.blackbox:
            boxes = open(os.path.join(inputs, 'ref.v.boxes')).read()
            for name in sorted(os.listdir(stages)):
                if name.endswith('.v'):
                    with open(os.path.join(stages, name), 'a') as stage:
                        stage.write('\n' + boxes)
        hints.append('in/stages')

    # Job
    constants = ', '.join(f'{name}: {value}' for name, value in (item.split('=') for item in args.constant))
    template = string.Template(open(os.path.join(HERE, 'equiv_job.yaml')).read())
    job = template.substitute(top=args.top, libs=quoted(args.libs.split()), clocks=quoted(args.clock),
                              control_rule='off' if len(args.clock) > 1 else 'on', constants=constants,
                              golden_x='dont_care' if args.x_dont_care else 'free',
                              hints=quoted(hints), threads=args.threads, wall=args.wall)
    open(os.path.join(work, 'job.yaml'), 'w').write(job)

    # Proof
    with open(os.path.join(work, 'eqcheck.out'), 'w') as out:
        try:
            code = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=work, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=args.wall + 300).returncode
        except subprocess.TimeoutExpired:
            return finish(False, f'eqcheck still running {args.wall + 300} s after its start')
    output = open(os.path.join(work, 'eqcheck.out')).read()
    verdicts = re.findall(r'Verdict: (.*)', output)
    verdict = verdicts[-1] if verdicts else ''
    dropped = re.search(r'instances dropped: (\d+) in the golden, (\d+) in the candidate', verdict)
    digest = hashlib.sha256(open(args.netlist, 'rb').read()).hexdigest()[:12]
    outcome = OUTCOMES.get(code, 'refused or not run')
    detail = f'{outcome} (exit {code}{"" if verdicts else ", no verdict line"}), netlist sha256 {digest}'
    if args.invert_output:
        return finish(code == 1, f'{detail}, expected {expect} after inverting {args.invert_output}')
    if code != 0:
        return finish(False, f'{detail}, see {work}/eqcheck.out')
    if not verdicts:
        return finish(False, f'{detail}, see {work}/eqcheck.out')

    # Cells dropped from the candidate must be the physical-only ones
    if not dropped or int(dropped.group(1)) != 0 or int(dropped.group(2)) != physical:
        return finish(False, f'{detail}, instances dropped do not match the {physical} physical cells, see {work}/eqcheck.out')
    return finish(True, f'{detail}, {physical} physical cells dropped')


if __name__ == '__main__':
    sys.exit(main())
