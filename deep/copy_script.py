#!/usr/bin/env python3
# Copy of a 1.x script with the 1.3 settings

"""Copy a script of 1.x that reads flow/settings.tcl, or a test script that calls such a script,
into the 1.3 build folder, with each such reference pointing at the 1.3 settings or at the 1.3
copy. Every replacement must match exactly once, so that a changed script stops the copy."""

import sys
from pathlib import Path

COPIES = 'build/deep/scripts'

# Lines that read the settings, as each kind of script writes them
REPLACEMENTS = {
    'source flow/settings.tcl\n': 'source deep/settings.tcl\n',
    "tclsh <<< 'source flow/settings.tcl;": "tclsh <<< 'source deep/settings.tcl;",
    'tests/cells/models.sh': f'{COPIES}/tests/cells/models.sh',
}


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    found = [(old, new) for old, new in REPLACEMENTS.items() if old in text]
    if not found:
        sys.exit(f'FAIL {source} reads no settings that the 1.3 copy could replace')
    for old, new in found:
        count = text.count(old)
        if count != 1:
            sys.exit(f'FAIL {source} holds "{old.strip()}" {count} times, not once')
        text = text.replace(old, new)
    target.write_text(text)
    target.chmod(source.stat().st_mode)
    print(f'Copied {source} to {target} with the 1.3 settings')


if __name__ == '__main__':
    main()
