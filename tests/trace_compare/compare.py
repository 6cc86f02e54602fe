#!/usr/bin/env python3
"""Signal by signal comparison of a release's RTL and the new RTL over every bench run."""
import argparse
import hashlib
import heapq
import json
import operator
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from array import array
from concurrent.futures import ProcessPoolExecutor

SIDES = ('reference', 'new')
LABELS = {'reference': 'release 1.1', 'new': 'the new RTL'}
DUT = 'wcp_tb.dut.'
LISTED = 10

# Allowed differences
# Against release 2.0 no signal that both designs have may differ. Against
# release 1.1, the new RTL clocks the CORDIC's angle registers, the lane's
# phase and the decimator's two phase stages only for wanted beats (rows 0,
# 8, 16 and so on of a ping). Other beats leave stale values there, which the
# decimator never takes, so these may differ at any time. All that they
# reach is compared.
PHASE_PATH = re.compile(r'wcp_tb\.dut\.u_lane[01]\.'
                        r'(u_cordic\.z\[|u_cordic\.phase|phase\[|u_dec\.phase\[|u_dec\.product_phase|u_dec\.tap_phase)')


def qualified_rules():
    """Signals that may differ only while their qualifiers hold, by name."""
    rules = {}
    for lane in '01':
        scope = f'{DUT}u_lane{lane}.'

        # Lane output phase up to the threshold, which takes it with valid
        # pairs only
        not_valid = [(scope + 'lane_valid', '0')]
        for name in (scope + 'lane_phase[13:0]', scope + 'u_log.lane_phase[13:0]',
                     f'{DUT}lane{lane}_phase[13:0]', f'{DUT}u_threshold.lane{lane}_phase[13:0]'):
            rules[name] = ('while', not_valid)

        # Summed phase, which leaves the decimator only as an output sample
        # or in an SRAM word
        idle = [(scope + 'u_dec.out_valid', '0'),
                (scope + 'u_dec.g_ram[0].u_ram.write_enable', '0'),
                (scope + 'u_dec.g_ram[1].u_ram.write_enable', '0')]
        for name in ('decimated_phase[13:0]', 'u_dec.out_phase[13:0]', 'u_dec.sum_phase[13:0]',
                     'u_log.in_phase[13:0]'):
            rules[scope + name] = ('while', idle)

        # SRAM write data while that SRAM is not written
        for ram in '01':
            ram_scope = f'{scope}u_dec.g_ram[{ram}].u_ram.'
            rules[ram_scope + 'write_data[31:0]'] = ('while', [(ram_scope + 'write_enable', '0')])

        # The threshold's input register also loads during a core reset and
        # takes the lane's stale phase there. Only such a load may differ.
        # The delay line behind it is compared without a rule, which shows
        # that a valid pair loads the register again before it is read.
        rules[f'{DUT}u_threshold.in_phase{lane}[13:0]'] = ('reset load', [(DUT + 'core_reset', '1')])

    return rules


RULES = {}
KEPT = set()


class TraceError(Exception):
    pass


# Trace reading

TIME_UNITS_PS = {b'fs': 0.001, b'ps': 1, b'ns': 1000, b'us': 1000000}


def read_header(stream):
    """Names of each signal code, and the time unit in ps."""
    names = {}
    scope = []
    unit_ps = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == b'$scope':
            scope.append(words[2].decode())
        elif words[0] == b'$upscope':
            scope.pop()
        elif words[0] == b'$var':
            if words[-1] != b'$end' or len(words) not in (6, 7):
                raise TraceError('unparsed declaration: ' + line.decode(errors='replace').strip())
            name = words[4].decode() + (words[5].decode() if len(words) == 7 else '')
            names.setdefault(words[3], []).append('.'.join(scope + [name]))
        elif words[0] == b'$timescale':
            match = re.fullmatch(rb'(1|10|100)(fs|ps|ns|us)', b''.join(words[1:-1]))
            if not match:
                raise TraceError('unparsed time scale: ' + line.decode(errors='replace').strip())
            unit_ps = int(match[1]) * TIME_UNITS_PS[match[2]]
        elif words[0] == b'$enddefinitions':
            break
    else:
        raise TraceError('the trace ended before its signals were declared')
    if unit_ps is None or not names:
        raise TraceError('the trace declares no time scale or no signal')
    return names, unit_ps


class Recorder:
    """Digest of one signal's changes that also keeps the changes."""
    __slots__ = ('digest', 'times', 'values', 'seen')

    def __init__(self):
        self.digest = hashlib.md5()
        self.times = array('q')
        self.values = []
        self.seen = {}

    def update(self, data):
        self.digest.update(data)
        t, value = data[1:].split(b' ')
        self.times.append(int(t))
        value = value.decode()
        self.values.append(self.seen.setdefault(value, value))


def read_trace(stream, keep):
    """Digest of every signal, and the changes of the signals named in keep."""
    # A signal that both designs have must change at the same times to the
    # same values, so equal digests settle it. Only the signals of a rule
    # need their changes kept.
    names, unit_ps = read_header(stream)
    digests = {}
    for code, code_names in names.items():
        digests[code] = Recorder() if keep.intersection(code_names) else hashlib.md5()

    # Each change goes into its signal's digest as "#time value"
    stamp = b'#0 '
    line = b''
    try:
        for line in stream:
            first = line[0]
            if first == 98:
                value, code = line[1:].split()
                digests[code].update(stamp + value)
            elif first == 48 or first == 49:
                digests[line[1:-1]].update(stamp + line[:1])
            elif first == 35:
                stamp = line[:-1] + b' '
            elif first == 10 or first == 36:
                pass
            elif first in b'xzXZ':
                digests[line[1:-1]].update(stamp + line[:1])
            elif first in b'rBR':
                value, code = line[1:].split()
                digests[code].update(stamp + value)
            else:
                raise ValueError
    except (KeyError, ValueError, IndexError):
        raise TraceError('unparsed change: ' + line.decode(errors='replace').strip()) from None

    signals = {}
    changes = {}
    for code, code_names in names.items():
        digest = digests[code]
        for name in code_names:
            if isinstance(digest, Recorder):
                signals[name] = digest.digest.hexdigest()
                changes[name] = (digest.times, digest.values)
            else:
                signals[name] = digest.hexdigest()
    return {'signals': signals, 'changes': changes, 'unit_ps': unit_ps}


def steps(stream, watch):
    """Time steps of a trace as (time, new values of the watched signals)."""
    names, _ = read_header(stream)
    codes = {code: [name for name in code_names if name in watch]
             for code, code_names in names.items() if watch.intersection(code_names)}
    t = 0
    values = {}
    line = b''
    try:
        for line in stream:
            first = line[0]
            if first == 35:
                following = int(line[1:])
                if following != t and values:
                    yield t, values
                    values = {}
                t = following
                continue
            if first in b'bBrR':
                value, code = line[1:].split()
            elif first in b'01xzXZ':
                value, code = line[:1], line[1:-1]
            elif first == 10 or first == 36:
                continue
            else:
                raise ValueError
            for name in codes.get(code, ()):
                values[name] = value.decode()
    except (ValueError, IndexError):
        raise TraceError('unparsed change: ' + line.decode(errors='replace').strip()) from None
    if values:
        yield t, values


# Simulation

def start_simulation(command, root, log_path, seconds):
    """A bench run whose trace comes back through a pipe, and its time limit."""
    # The trace goes through a pipe and never to disk, since the longest run
    # writes 3.4 GB. Note that the simulator's trace writer retries a full
    # pipe in a loop, so each simulation keeps a core busy until the end.
    read_end, write_end = os.pipe()
    try:
        with open(log_path, 'w') as log:
            simulation = subprocess.Popen(command + [f'+trace_file=/dev/fd/{write_end}'], cwd=root,
                                          stdout=log, stderr=subprocess.STDOUT, pass_fds=(write_end,))
    except OSError:
        os.close(read_end)
        raise
    finally:
        os.close(write_end)
    timer = threading.Timer(seconds, simulation.kill)
    timer.start()
    return simulation, os.fdopen(read_end, 'rb', buffering=1 << 20), timer


def end_simulation(simulation, timer, log_path, seconds):
    """None for a run that ended in BENCH PASS, else what went wrong."""
    status = simulation.wait()
    timed_out = not timer.is_alive() and status != 0
    timer.cancel()
    if timed_out:
        return f'no end within {seconds} s'
    with open(log_path) as log:
        lines = [line.rstrip('\n') for line in log]
    if status == 0 and 'BENCH PASS' in lines:
        return None
    failure = next((line for line in lines if line.startswith(('BENCH FAIL', '%Error', '%Fatal', 'ERROR'))), None)
    return f'exit status {status}, ' + (failure or 'no BENCH PASS')


def first_pass(task):
    """One bench run of one design, with the digests of its trace."""
    side, number, command, root, log_path, seconds, keep = task
    started = time.time()
    result = {'side': side, 'number': number, 'trace_error': None}
    try:
        simulation, stream, timer = start_simulation(command, root, log_path, seconds)
    except OSError as error:
        return result | {'trace_error': f'the simulation did not start: {error}', 'bench_error': None}
    try:
        with stream:
            result.update(read_trace(stream, keep))
    except TraceError as error:
        result['trace_error'] = str(error)
        simulation.kill()
    result['bench_error'] = end_simulation(simulation, timer, log_path, seconds)
    if result['bench_error'] and result['bench_error'].startswith('no end'):
        result['trace_error'], result['bench_error'] = result['bench_error'], None
    result['seconds'] = time.time() - started
    return result


def first_differences(tasks, watch):
    """When and how each watched signal first differs, from both benches run in step."""
    runs = {}
    for side, (command, root, log_path, seconds) in tasks.items():
        runs[side] = start_simulation(command, root, log_path, seconds)
    found = {}
    try:
        walks = {side: steps(runs[side][1], watch) for side in SIDES}
        values = {side: {} for side in SIDES}
        upcoming = {side: next(walks[side], None) for side in SIDES}
        while any(upcoming.values()) and len(found) < len(watch):
            t = min(step[0] for step in upcoming.values() if step)
            changed = set()
            for side in SIDES:
                if upcoming[side] and upcoming[side][0] == t:
                    values[side].update(upcoming[side][1])
                    changed.update(upcoming[side][1])
                    upcoming[side] = next(walks[side], None)
            for name in changed - set(found):
                if values['reference'].get(name) != values['new'].get(name):
                    found[name] = (t, values['reference'].get(name), values['new'].get(name))
    finally:
        for simulation, stream, timer in runs.values():
            stream.close()
            simulation.kill()
            simulation.wait()
            timer.cancel()
    return found


# Comparison

def tagged(key, changes):
    for t, value in zip(*changes):
        yield t, key, value


def timeline(series):
    """Several change lists walked at once, as (time, values before, values after)."""
    merged = heapq.merge(*[tagged(key, changes) for key, changes in series.items()], key=operator.itemgetter(0))
    values = {key: None for key in series}
    pending = None
    before = None
    for t, key, value in merged:
        if pending is not None and t != pending:
            yield pending, before, dict(values)
            pending = None
        if pending is None:
            pending = t
            before = dict(values)
        values[key] = value
    if pending is not None:
        yield pending, before, dict(values)


def show(value):
    if value and len(value) > 1 and set(value) <= set('01'):
        return f"{len(value)}'h{int(value, 2):0{(len(value) + 3) // 4}x}"
    return str(value)


def check_rule(name, rule, traces, unit_ps):
    """None if the signal differs only as its rule allows, else the first time it does not."""
    mode, qualifiers = rule
    series = {}
    for side in SIDES:
        for signal in [name] + [qualifier for qualifier, _ in qualifiers]:
            if signal not in traces[side]['changes']:
                return f'its qualifier {signal} is not in the trace of {LABELS[side]}'
            series[side, signal] = traces[side]['changes'][signal]
    for t, before, after in timeline(series):
        old, new = after['reference', name], after['new', name]
        if old == new:
            continue
        changed = before['reference', name] != old or before['new', name] != new
        if mode == 'reset load' and not changed:
            continue
        state = before if mode == 'reset load' else after
        for qualifier, value in qualifiers:
            for side in SIDES:
                if state[side, qualifier] != value:
                    when = ' just before' if mode == 'reset load' else ''
                    return (f'differs at {t * unit_ps / 1000:.3f} ns ({show(old)} against {show(new)}) '
                            f'with {qualifier} at {state[side, qualifier]}{when} in {LABELS[side]}')
    return None


def compare(traces):
    """Counts of the differences of one run, the rule violations and the differences without a rule."""
    old, new = traces['reference']['signals'], traces['new']['signals']
    common = sorted(set(old) & set(new))
    differing = [name for name in common if old[name] != new[name]]
    counts = {'common': len(common), 'differing': len(differing), 'phase path': 0, 'qualified': 0}
    violations = []
    unexplained = []

    # Names that must be in both traces: the bench's own signals and all that
    # the rules name
    for name in sorted(set(old) | set(new)):
        if name.count('.') == 1 and name not in common:
            violations.append((name, 'a bench signal that only one trace has'))
    for name in sorted(KEPT):
        if name not in common:
            violations.append((name, 'named by a rule but not in both traces'))

    unit_ps = traces['reference']['unit_ps']
    for name in differing:
        if RULES and PHASE_PATH.match(name):
            counts['phase path'] += 1
        elif name in RULES:
            outcome = check_rule(name, RULES[name], traces, unit_ps)
            if outcome is None:
                counts['qualified'] += 1
            else:
                violations.append((name, outcome))
        else:
            unexplained.append(name)
    return counts, violations, unexplained


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--root', required=True, help='repository, whose design.json gives the runs')
    parser.add_argument('--out', required=True, help='folder with reference/obj/bench and new/obj/bench')
    parser.add_argument('--reference', choices=('1.1', '2.0'), default='1.1', help='release of the reference RTL')
    parser.add_argument('--jobs', type=int, default=4, help='simulations at once, each with its own reader')
    parser.add_argument('--seconds', type=int, default=900, help='time limit of one simulation')
    args = parser.parse_args()

    global RULES, KEPT
    LABELS['reference'] = f'release {args.reference}'
    if args.reference == '1.1':
        RULES = qualified_rules()
        KEPT = set(RULES) | {qualifier for _, qualifiers in RULES.values() for qualifier, _ in qualifiers}

    design = json.load(open(os.path.join(args.root, 'design.json')))
    period = design['clocks'][0]['period_ns']
    runs = design['bench']['plusargs']
    if not runs:
        sys.exit('trace_compare: design.json lists no bench run')
    benches = {side: os.path.join(args.out, side, 'obj', 'bench') for side in SIDES}
    for side, bench in benches.items():
        if not os.access(bench, os.X_OK):
            sys.exit(f'trace_compare: no bench of {LABELS[side]} at {bench}')
    logs = os.path.join(args.out, 'logs')
    os.makedirs(logs, exist_ok=True)

    def simulation(side, number, suffix=''):
        command = [benches[side], f'+verilator+seed+{number}', *shlex.split(runs[number - 1]),
                   f'+period_ns={period}']
        return command, args.root, os.path.join(logs, f'run{number}_{side}{suffix}.log'), args.seconds

    # Both sides of every run, each run reported as soon as it and those
    # before it are done
    tally = {'clean': 0, 'failing': [], 'only': None}

    def report(number, traces):
        title = f'run {number} ({runs[number - 1]})'
        problems = [f'{LABELS[side]}: {traces[side]["bench_error"]}' for side in SIDES
                    if traces[side]['bench_error']]
        trace_errors = [f'{LABELS[side]}: {traces[side]["trace_error"]}' for side in SIDES
                        if traces[side]['trace_error']]
        if trace_errors:
            print(f'{title}: FAIL, no comparison, ' + '; '.join(trace_errors + problems))
            return

        counts, violations, unexplained = compare(traces)
        seconds = max(traces[side]['seconds'] for side in SIDES)
        found = len(violations) + len(unexplained)
        verdict = 'PASS' if not problems and not found else 'FAIL'
        tally['clean'] += verdict == 'PASS'
        print(f'{title}: {verdict} in {seconds:.0f} s, {counts["common"]} signals in both, '
              f'{counts["differing"]} differ ({counts["phase path"]} on the phase path, '
              f'{counts["qualified"]} only while unread), {found} violations')
        for problem in problems:
            print(f'  {problem}')
        for name in unexplained[:LISTED]:
            print(f'  {name}: differs, and no rule allows it')
        for name, reason in violations[:max(0, LISTED - len(unexplained))]:
            print(f'  {name}: {reason}')
        if found > LISTED:
            print(f'  and {found - LISTED} more')
        if unexplained:
            tally['failing'].append((seconds, number, set(unexplained)))
        if tally['only'] is None:
            tally['only'] = {side: sorted(set(traces[side]['signals']) - set(traces[other]['signals']))
                             for side, other in (SIDES, SIDES[::-1])}

    tasks = [(side, number, *simulation(side, number), KEPT)
             for number in range(1, len(runs) + 1) for side in SIDES]
    results = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(first_pass, tasks):
            traces = results.setdefault(result['number'], {})
            traces[result['side']] = result
            if len(traces) == len(SIDES):
                report(result['number'], traces)
                sys.stdout.flush()
                for side in SIDES:
                    traces[side].pop('changes', None)
                    traces[side].pop('signals', None)

    # Where the differences without a rule start, in the shortest run that has them
    if tally['failing']:
        _, number, watch = min(tally['failing'])
        print(f'run {number} again, where the differences without a rule start:')
        try:
            found = first_differences({side: simulation(side, number, '_again') for side in SIDES}, watch)
        except TraceError as error:
            print(f'  no result: {error}')
            found = {}
        unit_ps = results[number]['reference']['unit_ps']
        for name, (t, old, new) in sorted(found.items(), key=lambda item: (item[1][0], item[0]))[:LISTED]:
            print(f'  {t * unit_ps / 1000:.3f} ns {name}: {show(old)} in {LABELS["reference"]}, {show(new)} in the new RTL')

    only = tally['only']
    if only is not None:
        for side in SIDES:
            with open(os.path.join(args.out, f'only_in_{side}.txt'), 'w') as listing:
                listing.writelines(name + '\n' for name in only[side])
        print(f'trace_compare: {len(only["new"])} signals only in the new RTL and {len(only["reference"])} '
              f'only in {LABELS["reference"]} were not compared (only_in_new.txt, only_in_reference.txt)')
    print(f'trace_compare: {tally["clean"]} of {len(runs)} runs clean')
    return 0 if tally['clean'] == len(runs) else 1


if __name__ == '__main__':
    sys.exit(main())
