"""Technology setup's LEF files"""

import re

READ_LEF = re.compile(r"\s*read_lef\s+(?:-\w+\s+)*(\S+)")


def setup_lef_files(setup):
    """Return the LEF files that a technology setup reads, technology first, or an empty list."""
    files = []
    with open(setup) as handle:
        for line in handle:
            match = READ_LEF.match(line)
            if match:
                files.append(match.group(1))
    return files
