#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one macro rotated by 90 degrees."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
done = False
with open(source) as inp, open(target, 'w') as out:
    for line in inp:
        if not done and re.search(r'fakeram\S* \+ (FIXED|PLACED) \( \d+ \d+ \) F?N ;', line):
            line = re.sub(r'\) F?N ;', ') E ;', line)
            done = True
        out.write(line)
if not done:
    sys.exit('no macro found to rotate')
