# Equivalence job of one level

import argparse
import pathlib
import re
import shutil
import sys


def remove_ports(text, top, ports):
    header = re.search(r'^module %s \((.*?)\);' % re.escape(top), text, re.M | re.S)
    if not header:
        sys.exit(f'equiv: no module {top} in the netlist')
    names = [name.strip() for name in header.group(1).split(',')]
    for port in ports:
        if port not in names:
            sys.exit(f'equiv: {top} has no port {port}')
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]

    # Keep each removed output as a wire, so that its drivers stay connected
    for port in ports:
        text, count = re.subn(r'^ output (\[\d+:\d+\] )?%s;$' % re.escape(port),
                              r' wire \g<1>%s;' % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f'equiv: {port} is not an output of {top}')
    return text


def copy_stages(source, target, boxes):
    # Append the black boxes to every stage, since the stages name them but do not define them.
    box_text = boxes.read_text()
    target.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        if path.suffix == '.v':
            (target / path.name).write_text(path.read_text() + '\n' + box_text)
        else:
            shutil.copy(path, target / path.name)


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--folder', required=True, type=pathlib.Path)
    parser.add_argument('--netlist', required=True, type=pathlib.Path)
    parser.add_argument('--stages', required=True, type=pathlib.Path)
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--constant', action='append', default=[])
    parser.add_argument('--golden-x', default='free')
    parser.add_argument('--threads', type=int, default=8)
    parser.add_argument('--budget', type=int, required=True)
    args = parser.parse_args()

    inputs = args.folder / 'in'

    # Write the netlist without the scan outputs
    text = remove_ports(args.netlist.read_text(), args.top, args.remove_port)
    (inputs / 'netlist.v').write_text(text)

    # Copy the stages of synthesis as hints
    copy_stages(args.stages, inputs / 'stages', inputs / 'ref.v.boxes')

    # Write the job
    job = [
        'input_paths:',
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f'liberty_files: {quoted(args.lib)}',
        'mode: replace',
        f'golden_x: {args.golden_x}',
        'coarse_cells: true',
        f'clock: {quoted(args.clock)}',
        "hints: ['in/stages']",
        f'threads: {args.threads}',
        f'budget_wall_s: {args.budget}',
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.constant:
        constants = ', '.join(item.replace('=', ': ') for item in args.constant)
        job.append(f'constants: {{{constants}}}')
    (args.folder / 'job.yaml').write_text('\n'.join(job) + '\n')
    print(f'equiv: {args.top} job in {args.folder / "job.yaml"}')


if __name__ == '__main__':
    main()
