#!/usr/bin/env python3
# ============================================================================
# flat_sdc.py
# A level's constraints written as one file
# ============================================================================

"""Usage: flat_sdc.py SDC [--views]

Each file that the constraints source, and the grade's settings, are read
in place, so that the result stands alone, as a timing view and chip
integration take it. --views leaves out the driving cells, which the timing
views' writer would count into every arc of the clock port."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SOURCE_SDC = re.compile(r'^source \[file join \[file dirname \[info script\]\] (\S+\.sdc)\]$')
SOURCE_GRADE = re.compile(r'^source \[file join \[file dirname \[info script\]\] \.\. grades \$grade\.tcl\]$')
SET_GRADE = re.compile(r'^set ::wlx_grade (\d+)$')
PICK_GRADE = re.compile(r'^set grade \[expr \{\[info exists ::wlx_grade\] \? \$::wlx_grade : (\d+)\}\]$')


def text_of(path):
    """The text of a constraints file with every file that it sources"""
    text = path.read_text()
    for line in text.splitlines():
        match = SOURCE_SDC.match(line.strip())
        if match:
            text += text_of(path.parent / match.group(1))
    return text


def flatten(path, grade, out, views):
    """Appends the lines of one constraints file to out, and returns the
    grade that it names, if any."""
    for line in path.read_text().splitlines():
        stripped = line.strip()
        match = SET_GRADE.match(stripped)
        if match:
            grade = match.group(1)
            continue
        if stripped == 'unset ::wlx_grade':
            continue
        match = SOURCE_SDC.match(stripped)
        if match:
            grade = flatten(path.parent / match.group(1), grade, out, views)
            continue
        match = PICK_GRADE.match(stripped)
        if match:
            chosen = grade or match.group(1)
            out.append(f'set grade {chosen}')
            continue
        if SOURCE_GRADE.match(stripped):
            chosen = re.search(r'^set grade (\d+)$', '\n'.join(out), re.M)
            if not chosen:
                sys.exit(f'flat_sdc: {path} reads a grade before naming it')
            settings = ROOT / 'grades' / f'{chosen.group(1)}.tcl'
            out.append(f'# The settings of {settings.relative_to(ROOT)}, read in place')
            used = set(re.findall(r'\$\{?(\w+)', text_of(path)))
            out.extend(l for l in settings.read_text().splitlines()
                       if re.match(r'^set (\w+) ', l) and re.match(r'^set (\w+) ', l).group(1) in used)
            continue
        if 'info script' in stripped or re.match(r'^source (?!/opt/signoff/)', stripped):
            sys.exit(f'flat_sdc: {path}: a line that reads another file is not known: {stripped}')
        if views and stripped.startswith('set_driving_cell'):
            continue
        out.append(line)
    return grade


def main():
    args = sys.argv[1:]
    views = '--views' in args
    args = [a for a in args if a != '--views']
    if len(args) != 1:
        sys.exit(__doc__)
    sdc = Path(args[0])
    out = [f'# generated-by: scripts/flat_sdc.py{" --views" if views else ""} from {sdc.as_posix()}']
    flatten(sdc, None, out, views)
    print('\n'.join(out))


if __name__ == '__main__':
    main()
