# Bad inputs of the split check

import os
import re
import shutil
import subprocess
import sys

GATE_PATTERN = re.compile(r'(sky130_fd_sc_hd__sdlclkp_\d+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S)
PIN_PATTERN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')


def gates(text):
    for match in GATE_PATTERN.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN_PATTERN.findall(match.group(3))}
        yield match, match.group(2).lstrip('\\'), pins


def set_pin(text, match, pin, net):
    body = re.sub(r'\.%s\(\s*(\\\S+\s|[^()]*?)\s*\)' % pin, '.%s(%s)' % (pin, net), match.group(0), count=1)
    return text[:match.start()] + body + text[match.end():]


def first_copy(text):
    for match, name, pins in gates(text):
        if name.endswith('_split1'):
            return match, name, pins
    sys.exit('split_bad_inputs: no gate copy (*_split1) in the routed netlist')


# Move one copy's enable to the enable of another gate
def moved_enable(text):
    match, name, pins = first_copy(text)
    for _, other, other_pins in gates(text):
        if other_pins.get('GATE') and other_pins['GATE'] != pins['GATE']:
            print(f'  {name}: GATE from {pins["GATE"]} to {other_pins["GATE"]} (enable of {other})')
            return set_pin(text, match, 'GATE', other_pins['GATE'])
    sys.exit('split_bad_inputs: no second enable net found')


# Tie one copy's test input low
def tied_test_input(text):
    match, name, pins = first_copy(text)
    print(f'  {name}: SCE from {pins["SCE"]} to 1\'b0')
    return set_pin(text, match, 'SCE', "1'b0")


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: split_bad_inputs.py FOLDER (a folder of the split check with job.yaml, in/placed.v, in/netlist.v)')
    folder = os.path.realpath(sys.argv[1])
    netlist = open(os.path.join(folder, 'in', 'netlist.v')).read()
    failed = 0

    for name, change in (('moved_enable', moved_enable), ('tied_test_input', tied_test_input)):
        print(f'bad input {name}')
        case = os.path.join(folder, 'bad_' + name)
        shutil.rmtree(case, ignore_errors=True)
        os.makedirs(os.path.join(case, 'in'))
        shutil.copy(os.path.join(folder, 'in', 'placed.v'), os.path.join(case, 'in', 'placed.v'))
        shutil.copy(os.path.join(folder, 'job.yaml'), os.path.join(case, 'job.yaml'))

        # Write the changed netlist and run the check on it
        changed = change(netlist)
        if changed == netlist:
            sys.exit(f'split_bad_inputs: {name} left the netlist unchanged')
        with open(os.path.join(case, 'in', 'netlist.v'), 'w') as file:
            file.write(changed)
        with open(os.path.join(case, 'run.log'), 'w') as log:
            code = subprocess.call(['eqcheck', '--config', 'job.yaml'], cwd=case, stdout=log, stderr=subprocess.STDOUT)
        verdicts = [line.strip() for line in open(os.path.join(case, 'run.log')) if 'Verdict' in line]
        print('  ' + (verdicts[-1][:300] if verdicts else 'no verdict line'))

        # Fail when a bad input passes or gives no verdict
        if code == 0 or not verdicts:
            print(f'  FAIL: exit {code}, the bad input was not refused')
            failed += 1
        else:
            print(f'  refused: exit {code}')

    print(f'{2 - failed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


main()
