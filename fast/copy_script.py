#!/usr/bin/env python3
# Copy of a 1.x script with the settings of the fast grade

"""Copy a script of 1.x that reads flow/settings.tcl, or a test script that calls such a script, into
the build folder of the fast grade, with each such reference pointing at the grade's settings or copy,
and each constraint file of 1.x at the grade's. Every replacement must match exactly once, so that a
changed script stops the copy."""

import sys
from pathlib import Path

COPIES = 'build/fast/scripts'

# Lines that read the settings, as each kind of script writes them
SETTINGS = {
    'source flow/settings.tcl\n': 'source fast/settings.tcl\n',
    "tclsh <<< 'source flow/settings.tcl;": "tclsh <<< 'source fast/settings.tcl;",
    'tests/cells/models.sh': f'{COPIES}/tests/cells/models.sh',
}

# Lines that name the constraint file of a mode
CONSTRAINTS = {
    'set constraints constraints/$top.$mode.sdc\n': 'set constraints constraints/${top}_fast.$mode.sdc\n',
    'lappend copies constraints/$top.$mode.sdc ': 'lappend copies constraints/${top}_fast.$mode.sdc ',
}


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    found = [(old, new) for old, new in SETTINGS.items() if old in text]
    if not found:
        sys.exit(f'FAIL {source} reads no settings that the copy of the fast grade could replace')
    found += [(old, new) for old, new in CONSTRAINTS.items() if old in text]
    for old, new in found:
        count = text.count(old)
        if count != 1:
            sys.exit(f'FAIL {source} holds "{old.strip()}" {count} times, not once')
        text = text.replace(old, new)
    if 'constraints/$top.' in text or 'constraints/vertex_selector.' in text:
        sys.exit(f'FAIL {source} names a constraint file of 1.x that the copy does not replace')
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    target.chmod(source.stat().st_mode)
    print(f'Copied {source} to {target} with the settings of the fast grade')


if __name__ == '__main__':
    main()
