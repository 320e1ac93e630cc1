import argparse
import concurrent.futures
import hashlib
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = 'inula_pma'
TILE = 'pma_tile'
KIT_MODELS = [
    'sg13g2_stdcell/verilog/sg13g2_udp.v',
    'sg13g2_stdcell/verilog/sg13g2_stdcell.v',
    'sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    'sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v',
    'sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v',
]


class CheckError(Exception):
    pass


# PORTS

def strip_comments(text):
    return re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)


def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '(':
            depth += 1
        elif text[position] == ')':
            depth -= 1
            if depth == 0:
                return position
    raise CheckError('unbalanced parentheses')


def split_top_level(text):
    items, depth, current = [], 0, ''
    for char in text:
        if char in '([{':
            depth += 1
        elif char in ')]}':
            depth -= 1
        if char == ',' and depth == 0:
            items.append(current)
            current = ''
        else:
            current += char
    items.append(current)
    return [item.strip() for item in items if item.strip()]


PORT_ITEM = re.compile(r'^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:(?:signed|unsigned)\s+)?'
                       r'((?:\[[^\]]+\]\s*)*)([A-Za-z_]\w*)$')


def module_text(path, module):
    text = strip_comments(path.read_text())
    match = re.search(rf'\bmodule\s+{module}\b', text)
    if not match:
        raise CheckError(f'module {module} is not in {path}')
    return text, match.end()


def module_ports(path, module):
    text, position = module_text(path, module)
    while text[position].isspace():
        position += 1
    if text[position] == '#':
        position = balanced(text, text.index('(', position)) + 1
    start = text.index('(', position)
    end = balanced(text, start)
    ports, direction = [], None
    for item in split_top_level(text[start + 1:end]):
        match = PORT_ITEM.match(' '.join(item.split()))
        if not match:
            raise CheckError(f'cannot read the port "{item}" of {module} in {path}')
        direction = match.group(1) or direction
        if direction is None:
            raise CheckError(f'the port {match.group(3)} of {module} has no direction')
        ports.append((direction, match.group(2).strip(), match.group(3)))
    if not ports:
        raise CheckError(f'{module} in {path} has no ports')
    return ports


def tile_instances(path):
    text, position = module_text(path, TOP)
    pattern = re.compile(rf'\b{TILE}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(')
    return pattern.findall(text[position:])


# PROBE
# The probe is bound into the top and takes every port as its own input, so
# that $sampled reads the value at the start of the time step. The simulator
# drops $sampled on a hierarchical name, so the tiles' ports come in through
# the bind's connections too.

def write_probe(path, top_ports, tiles, tile_ports):
    signals = [(name, direction, width, name, name) for direction, width, name in top_ports]
    for tile in tiles:
        for direction, width, name in tile_ports:
            signals.append((f'{tile}__{name}', direction, width, f'{tile}.{name}', f'{tile}.{name}'))
    names = {name for _, _, _, name, _ in signals}
    for required in ('clk', 'hclk', 'rst_n'):
        if required not in names:
            raise CheckError(f'{TOP} has no port {required}')

    lines = ['`timescale 1ps/1ps', '', 'module lockstep_probe (']
    lines.append(',\n'.join(' '.join(['    input logic', width, local] if width else ['    input logic', local])
                             for local, _, width, _, _ in signals))
    lines += [');', '', '    int fd;', '    string path;', '', '    initial begin',
              '        if (!$value$plusargs("lockstep_out=%s", path))',
              '            $fatal(1, "no +lockstep_out");',
              '        fd = $fopen(path, "w");',
              '        if (fd == 0)',
              '            $fatal(1, "cannot open %s", path);']
    for local, direction, _, label, _ in signals:
        lines.append(f'        $fwrite(fd, "P {label} {direction} %0d\\n", $bits({local}));')
    lines.append('    end')
    values = ' '.join('%h' for _ in signals)
    arguments = ', '.join(f'$sampled({local})' for local, _, _, _, _ in signals)
    for clock, tag in (('clk', 'C'), ('hclk', 'H')):
        lines += ['', f'    always @(posedge {clock})',
                  f'        $fwrite(fd, "{tag} %0t {values}\\n", $time, {arguments});']
    lines += ['', '    always @(posedge rst_n)', '        $fwrite(fd, "R %0t\\n", $time);',
              '', '    final', '        $fclose(fd);', '', 'endmodule', '',
              f'bind {TOP} lockstep_probe lockstep_probe_inst (']
    lines.append(',\n'.join(f'    .{local} ({connection})' for local, _, _, _, connection in signals))
    lines += [');', '']
    path.write_text('\n'.join(lines))


# TREES

def reference_tree(revision, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(['git', 'archive', '--format=tar', revision, 'rtl', 'designs/inula_pma.json'],
                             cwd=ROOT, capture_output=True, check=False)
    if archive.returncode != 0:
        raise CheckError(f'git archive {revision}: {archive.stderr.decode().strip()}')
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter='data')
    design = json.loads((folder / 'designs/inula_pma.json').read_text())
    return [folder / name for name in design['files']]


def candidate_tree(source, design, folder):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / 'rtl').mkdir(parents=True)
    files = []
    for name in design['files']:
        if not name.startswith('rtl/'):
            raise CheckError(f'{name} is not under rtl/')
        target = folder / name
        shutil.copy2(source / name[len('rtl/'):], target)
        files.append(target)
    return files


def find_file(files, stem):
    for path in files:
        if path.name == f'{stem}.sv':
            return path
    raise CheckError(f'{stem}.sv is not in the file list')


def digest(paths, words):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    hasher.update(' '.join(words).encode())
    return hasher.hexdigest()


def build(label, folder, files, bench, jobs):
    top_file = find_file(files, TOP)
    tile_file = find_file(files, TILE)
    top_ports = module_ports(top_file, TOP)
    tiles = tile_instances(top_file)
    tile_ports = module_ports(tile_file, TILE) if tiles else []
    probe = folder / 'lockstep_probe.sv'
    write_probe(probe, top_ports, tiles, tile_ports)

    kit = Path(os.environ['PDK_ROOT']) / 'ihp-sg13g2/libs.ref'
    models = [kit / model for model in KIT_MODELS]
    sources = models + files + [ROOT / name for name in bench['files']] + [probe]
    obj = folder / 'obj'
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN',
               '--timescale', bench['timescale'],
               '--top-module', bench['top'], '+define+FUNCTIONAL', '+define+TILE_PROBES',
               '--Mdir', str(obj), '-o', 'bench', '--build-jobs', str(jobs)]
    command += [f'+incdir+{ROOT / name}' for name in bench.get('inc', [])]
    command += [str(path) for path in sources]
    stamp = digest(sources, command)
    stamp_file = obj / 'lockstep.stamp'
    log = folder / 'build.log'
    if (obj / 'bench').exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        return label, True, 'reused'
    with open(log, 'w') as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (obj / 'bench').exists():
        return label, False, f'build failed, see {log}'
    stamp_file.write_text(stamp)
    return label, True, 'built'


# RUNS

def run_bench(binary, arguments, output, log, timeout):
    output.unlink(missing_ok=True)
    command = [str(binary)] + arguments.split() + [f'+lockstep_out={output}']
    start = time.monotonic()
    try:
        with open(log, 'w') as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = 'timeout'
    elapsed = time.monotonic() - start
    lines = [line for line in log.read_text(errors='replace').splitlines() if not line.startswith('- ')]
    last = lines[-1].strip() if lines else ''
    verdict = 'BENCH PASS' if code == 0 and last == 'BENCH PASS' else f'{last or "no output"} (exit {code})'
    return verdict, elapsed


# TRACES

def load_trace(path):
    if not path.exists():
        raise CheckError(f'{path} is missing')
    ports, rises, edges = [], [], {'C': [], 'H': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                raise CheckError(f'{path}:{number}: empty line')
            kind = fields[0]
            if kind == 'P' and len(fields) == 4:
                ports.append((fields[1], fields[2], int(fields[3])))
            elif kind in edges and len(fields) == 2 + len(ports):
                edges[kind].append((int(fields[1]), fields[2:]))
            elif kind == 'R' and len(fields) == 2:
                rises.append(int(fields[1]))
            else:
                raise CheckError(f'{path}:{number}: cannot read "{line.strip()[:80]}"')
    if not ports:
        raise CheckError(f'{path} has no ports')
    names = [name for name, _, _ in ports]
    # The probe must read the value ahead of the edge, so its own clock
    # reads low at every edge.
    for kind, clocks in (('C', [n for n in names if n == 'clk' or n.endswith('.clk')]), ('H', ['hclk'])):
        for clock in clocks:
            index = names.index(clock)
            for when, values in edges[kind]:
                if int(values[index], 16) != 0:
                    raise CheckError(f'{path}: {clock} reads high at the edge at {when} ps, '
                                     'so the values are not sampled ahead of the edge')
    return ports, rises, edges


def reset_end(rises):
    later = [when for when in rises if when > 0]
    return later[0] if later else None


def compare_run(name, reference_path, candidate_path):
    outcome = {'name': name, 'clk': 0, 'hclk': 0, 'ports': '', 'result': 'ERROR', 'detail': '', 'tiles': ''}
    try:
        reference_ports, reference_rises, reference_edges = load_trace(reference_path)
        candidate_ports, candidate_rises, candidate_edges = load_trace(candidate_path)
    except (CheckError, ValueError) as error:
        outcome['detail'] = str(error)
        return outcome

    reference_top = {p[0]: p for p in reference_ports if '.' not in p[0]}
    candidate_top = {p[0]: p for p in candidate_ports if '.' not in p[0]}
    if reference_top != candidate_top:
        changed = sorted(set(reference_top.items()) ^ set(candidate_top.items()))
        outcome['detail'] = 'the top ports differ: ' + ', '.join(f'{n} {d} {w}' for n, d, w in changed)
        return outcome
    inputs = sorted(n for n, d, _ in reference_top.values() if d != 'output')
    outputs = sorted(n for n, d, _ in reference_top.values() if d == 'output')
    reference_tiles = {p for p in reference_ports if '.' in p[0]}
    candidate_tiles = {p for p in candidate_ports if '.' in p[0]}
    tiles = sorted(p[0] for p in reference_tiles & candidate_tiles)
    outcome['ports'] = f'{len(inputs)}/{len(outputs)}'
    outcome['tile_ports'] = len(tiles)
    notes = []
    unmatched = sorted(p[0] for p in reference_tiles ^ candidate_tiles)
    if unmatched:
        notes.append('tile ports in one RTL only: ' + ', '.join(unmatched))

    start = reset_end(reference_rises)
    if start is None:
        outcome['detail'] = 'rst_n never rises after time 0 in the reference'
        return outcome
    if reset_end(candidate_rises) != start:
        outcome['result'] = 'VOID'
        outcome['detail'] = f'rst_n rises at {start} ps in the reference, at {reset_end(candidate_rises)} ps in the candidate'
        return outcome

    reference_index = {name: i for i, (name, _, _) in enumerate(reference_ports)}
    candidate_index = {name: i for i, (name, _, _) in enumerate(candidate_ports)}
    first = None
    tile_first, tile_differing = None, set()
    for kind, clock in (('C', 'clk'), ('H', 'hclk')):
        reference = [edge for edge in reference_edges[kind] if edge[0] > start]
        candidate = [edge for edge in candidate_edges[kind] if edge[0] > start]
        compared = 0
        for cycle, ((when, reference_values), (other_when, candidate_values)) in enumerate(zip(reference, candidate)):
            if when != other_when:
                event = (when, 'VOID', f'{clock} edge {cycle} is at {when} ps in the reference, at {other_when} ps in the candidate')
                first = min(first, event) if first else event
                break
            compared += 1
            differing = {}
            for port in inputs + outputs:
                a = reference_values[reference_index[port]]
                b = candidate_values[candidate_index[port]]
                if int(a, 16) != int(b, 16):
                    differing[port] = (a, b)
            for port in tiles:
                a = reference_values[reference_index[port]]
                b = candidate_values[candidate_index[port]]
                if int(a, 16) != int(b, 16):
                    tile_differing.add(port)
                    if tile_first is None or when < tile_first[0]:
                        tile_first = (when, clock, cycle, port, a, b)
            if differing:
                bad_outputs = [p for p in outputs if p in differing]
                bad_inputs = [p for p in inputs if p in differing]
                port = (bad_outputs or bad_inputs)[0]
                text = (f'{clock} cycle {cycle} ({when / 1000:.3f} ns): {port} is {differing[port][0]} '
                        f'in the reference, {differing[port][1]} in the candidate')
                others = [p for p in bad_outputs + bad_inputs if p != port]
                if others:
                    text += '; also differing: ' + ', '.join(others)
                event = (when, 'MISMATCH' if bad_outputs else 'VOID', text)
                first = min(first, event) if first else event
                break
        else:
            if len(reference) != len(candidate):
                when = min(reference[-1][0] if reference else 0, candidate[-1][0] if candidate else 0)
                event = (when, 'VOID', f'{len(reference)} {clock} edges in the reference, {len(candidate)} in the candidate')
                first = min(first, event) if first else event
        outcome[clock] = compared

    if tile_first:
        when, clock, cycle, port, a, b = tile_first
        notes.append(f'{len(tile_differing)} tile ports differ ({", ".join(sorted(tile_differing))}), '
                     f'first {port} at {clock} cycle {cycle} ({when / 1000:.3f} ns): '
                     f'{a} in the reference, {b} in the candidate')
    outcome['tiles'] = '; '.join(notes)
    if first:
        outcome['result'], outcome['detail'] = first[1], first[2]
    elif outcome['clk'] == 0 or outcome['hclk'] == 0:
        outcome['detail'] = 'no cycle compared after the release of rst_n'
    else:
        outcome['result'] = 'PASS'
    return outcome


# REPORT

def changed_files(reference_files, candidate_files):
    reference = {path.name: path.read_bytes() for path in reference_files}
    candidate = {path.name: path.read_bytes() for path in candidate_files}
    return sorted(name for name in reference.keys() | candidate.keys() if reference.get(name) != candidate.get(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True, help='revision whose rtl/ is the reference')
    parser.add_argument('--candidate', default='rtl', help='folder with the RTL under test')
    parser.add_argument('--label', default='candidate')
    parser.add_argument('--design', default='designs/inula_pma.json')
    parser.add_argument('--out', default='build/lockstep')
    parser.add_argument('--report', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=float, default=300.0)
    parser.add_argument('--expect-mismatch', action='store_true',
                        help='succeed only if an output mismatch is found and every run is otherwise sound')
    args = parser.parse_args()

    started = time.monotonic()
    out = (ROOT / args.out).resolve()
    design = json.loads((ROOT / args.design).read_text())
    bench = design['bench']
    period = design['clocks'][0]['period_ns']
    runs = [(re.sub(r'.*\+test=(\S+).*', r'\1', plusargs), f'{plusargs} +period_ns={period}')
            for plusargs in bench['plusargs']]
    jobs = max(1, args.jobs)
    header = []

    # Sources
    try:
        reference_folder = out / 'reference'
        candidate_folder = out / args.label
        reference_files = reference_tree(args.reference, reference_folder / 'src')
        candidate_files = candidate_tree((ROOT / args.candidate).resolve(), design, candidate_folder / 'src')
    except (CheckError, OSError, KeyError) as error:
        print(f'lockstep: {error}')
        return 2
    changed = changed_files(reference_files, candidate_files)
    header.append(f'Reference: rtl/ of {args.reference}. Candidate: {args.candidate} ({args.label}).')
    header.append('Files that differ from the reference: ' + (', '.join(changed) if changed else 'none') + '.')
    bench_changed = subprocess.run(['git', 'diff', '--quiet', args.reference, '--'] + bench['files'], cwd=ROOT).returncode
    header.append('Bench: ' + ', '.join(bench['files']) + ' of the working tree'
                  + (f', which differs from {args.reference}.' if bench_changed else f', as in {args.reference}.'))

    # Builds
    trees = {'reference': (reference_folder, reference_files), args.label: (candidate_folder, candidate_files)}
    build_jobs = max(1, jobs // len(trees))
    failures = []
    with concurrent.futures.ThreadPoolExecutor(len(trees)) as pool:
        futures = [pool.submit(build, label, folder, files, bench, build_jobs) for label, (folder, files) in trees.items()]
        for future in futures:
            try:
                label, ok, note = future.result()
            except (CheckError, OSError, KeyError) as error:
                failures.append(str(error))
                continue
            header.append(f'Build of the {label}: {note}.')
            if not ok:
                failures.append(f'{label}: {note}')
    if failures:
        write_report(args.report, header + ['Check not run: ' + '; '.join(failures)], [])
        return 2

    # Runs
    bench_results = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = {}
        for label, (folder, _) in trees.items():
            (folder / 'runs').mkdir(exist_ok=True)
            for name, arguments in runs:
                # Case folders in a run's name, such as command_limit/writes, hold a slash.
                file_name = name.replace('/', '_')
                futures[(label, name)] = pool.submit(run_bench, folder / 'obj/bench', arguments,
                                                     folder / 'runs' / f'{file_name}.txt',
                                                     folder / 'runs' / f'{file_name}.log', args.timeout)
        for key, future in futures.items():
            bench_results[key] = future.result()

    # Comparison
    outcomes = []
    with concurrent.futures.ProcessPoolExecutor(jobs) as pool:
        futures = [pool.submit(compare_run, name, reference_folder / 'runs' / f"{name.replace('/', '_')}.txt",
                               candidate_folder / 'runs' / f"{name.replace('/', '_')}.txt") for name, _ in runs]
        for (name, _), future in zip(runs, futures):
            outcome = future.result()
            reference_verdict, reference_time = bench_results[('reference', name)]
            candidate_verdict, candidate_time = bench_results[(args.label, name)]
            outcome['bench'] = 'PASS/PASS'
            if reference_verdict != 'BENCH PASS' or candidate_verdict != 'BENCH PASS':
                outcome['bench'] = f'{reference_verdict} / {candidate_verdict}'
                bench_note = f'the bench did not pass: reference {reference_verdict}, candidate {candidate_verdict}'
                outcome['detail'] = bench_note + ('; ' + outcome['detail'] if outcome['detail'] else '')
                outcome['result'] = 'ERROR'
            outcome['seconds'] = reference_time + candidate_time
            outcomes.append(outcome)

    results = [outcome['result'] for outcome in outcomes]
    if args.expect_mismatch:
        ok = 'MISMATCH' in results and set(results) <= {'PASS', 'MISMATCH'}
        verdict = ('Bad input caught: an output mismatch is reported and every run is otherwise sound.' if ok
                   else 'Bad input not caught: no output mismatch, or a run could not be judged.')
    else:
        ok = len(results) == len(runs) and set(results) == {'PASS'}
        verdict = (f'The candidate matches the reference in all {len(runs)} runs.' if ok
                   else f'{results.count("PASS")} of {len(runs)} runs match.')
    header.append(f'Run time: {time.monotonic() - started:.0f} s with {jobs} jobs.')
    write_report(args.report, header, outcomes, verdict)
    return 0 if ok else 1


def write_report(path, header, outcomes, verdict='The check did not run.'):
    lines = ['Lockstep comparison of the ports of inula_pma', '']
    lines += header
    lines += ['', 'Cycles are rising edges of clk and hclk after the first rise of rst_n after time 0.',
              'Values are sampled ahead of each edge. Top inputs must match, or the run is void.',
              'The comparison of a clock stops at the first difference in the top ports.',
              'Tile ports are compared at the same edges and only noted.', '']
    if outcomes:
        lines.append(f'{"run":<18} {"clk cycles":>10} {"hclk cycles":>11} {"ports in/out":>12} '
                     f'{"tile ports":>10}  {"bench":<10} result')
        for outcome in outcomes:
            lines.append(f'{outcome["name"]:<18} {outcome["clk"]:>10} {outcome["hclk"]:>11} {outcome["ports"]:>12} '
                         f'{outcome.get("tile_ports", 0):>10}  {outcome["bench"]:<10} {outcome["result"]}')
        lines.append('')
        for outcome in outcomes:
            if outcome['detail']:
                lines.append(f'{outcome["name"]}: {outcome["result"]}, {outcome["detail"]}')
            if outcome['tiles']:
                lines.append(f'{outcome["name"]}: note, {outcome["tiles"]}')
        lines.append('')
    lines.append(verdict)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    sys.exit(main())
