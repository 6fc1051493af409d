import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    if not path.exists():
        return 'missing'
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return moment.strftime('%Y-%m-%d %H:%M UTC')


def git(*words):
    result = subprocess.run(['git', *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def signoff_run(folder, gds):
    report = folder / 'report.json'
    if not report.exists():
        return 'no sign-off run', '-', '-', '-'
    data = json.loads(report.read_text())
    signed = {pathlib.Path(name).resolve(): value for name, value in data.get('inputs', {}).items()}
    if gds.resolve() not in signed:
        same = 'not an input'
    else:
        same = 'yes' if signed[gds.resolve()] == sha256(gds) else 'no, rebuilt since'
    return str(folder), data.get('verdict', '-'), stamp(report), same


def main():
    parser = argparse.ArgumentParser(description='Write the manifest of the hand-off set.')
    parser.add_argument('--set', required=True, type=pathlib.Path)
    parser.add_argument('--level', nargs=3, action='append', required=True, metavar=('NAME', 'BUILD', 'SIGNOFF'),
                        help='level name, its build folder and its sign-off run folder')
    parser.add_argument('--release', nargs='+', action='append', default=[], metavar=('NAME', 'FILE'),
                        help='a release and the files of the set that belong to it')
    parser.add_argument('--output', default='MANIFEST.txt')
    options = parser.parse_args()

    release_of = {}
    for name, *files in options.release:
        for file in files:
            if file in release_of:
                parser.error(f'{file} is given to releases {release_of[file]} and {name}')
            release_of[file] = name

    commit = git('rev-parse', 'HEAD') or 'unknown'
    changes = git('status', '--porcelain')
    if changes is None:
        tree = 'working tree unknown'
    elif changes:
        tree = f'working tree not clean: {len(changes.splitlines())} files changed or new'
    else:
        tree = 'working tree clean'

    lines = [
        'Dorking-VNLE hand-off set',
        '',
        f'commit   {commit} ({tree})',
        f'written  {datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")}'
        ' by flow/handoff/manifest.py',
        '',
        'The constraints (*.func.sdc, *.shift.sdc) are written by flow/handoff/write_sdc.tcl from the final layout and',
        'parasitics of their level at ss, with the port budgets fixed to their reference pins. The other files are',
        'copies of the final layouts and views, except the top\'s LEF, whose supply ports flow/handoff/lef_supply.py',
        'keeps on M9 alone, with the lower supply shapes turned into obstruction. The timing views of each level',
        'are those of func (*_ss.lib, *_tt.lib, *_ff.lib) and of shift (*_shift_*.lib, with scan_en timed as an',
        'input).',
        '',
    ]
    if release_of:
        lines += [
            'The last column names the release of each file. A file of an earlier release is a copy from that',
            'release\'s set.',
            '',
        ]
    lines += [
        f'{"level":<10} {"final layout":<21} {"sign-off run":<26} {"verdict":<8} {"run date":<21} GDS signed off',
    ]
    for name, build, signoff in options.level:
        build = pathlib.Path(build)
        folder, verdict, date, same = signoff_run(pathlib.Path(signoff), build / '6_final.gds')
        lines.append(f'{name:<10} {stamp(build / "6_final.odb"):<21} {folder:<26} {verdict:<8} {date:<21} {same}')

    width = max([len(path.name) for path in options.set.iterdir()] + [4])
    heading = f'{"sha256":<64} {"bytes":>11}  file'
    lines += ['', heading + (f'{"":<{width - 4}}  release' if release_of else '')]
    untagged = []
    for path in sorted(options.set.iterdir()):
        if path.name == options.output or not path.is_file():
            continue
        line = f'{sha256(path)} {path.stat().st_size:>11}  {path.name}'
        if release_of:
            if path.name not in release_of:
                untagged.append(path.name)
            line += f'{"":<{width - len(path.name)}}  {release_of.get(path.name, "-")}'
        lines.append(line)

    (options.set / options.output).write_text('\n'.join(lines) + '\n')
    if untagged:
        raise SystemExit(f'manifest.py: no release given for {", ".join(untagged)}')


if __name__ == '__main__':
    main()
