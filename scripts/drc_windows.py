#!/usr/bin/env python3
# Distinct windows of sign-off's DRC draws

# Each drc run writes the windows that it drew as windowN.gds in its drc folder, and the deck's
# markers in each as windowN.lyrdb. A window is known by the hash of its GDS records without the
# library and structure dates, or, once the GDS files are gone, by the hash of its marker list,
# so that the same window clipped by two runs hashes alike. Windows that hold no cell (in the PLL
# keep-out, for one) can hold the same shapes and no marker wherever they lie, so the union is
# given as a range. Its low end counts each content once, and its high end counts a content that
# repeats within a draw once for each time that it was drawn.

import collections
import glob
import hashlib
import multiprocessing
import os
import struct
import sys

# GDSII record types whose payload is a modification and access date
DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


# Hash the marker list of one window
# The header names the run's own folder, so only the items are hashed.
def marker_hash(path):
    with open(path, 'rb') as stream:
        text = stream.read()
    start = text.find(b'<items>')
    if start < 0 or not text.rstrip().endswith(b'</report-database>'):
        raise ValueError(f'{path}: no marker list')
    return hashlib.sha256(text[start:]).hexdigest()


# Hash one window without its dates
def content_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: truncated record at byte {position}')
        length, kind = struct.unpack('>HB', data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {position}')
        record = data[position:position + length]
        digest.update(record[:4] if kind in DATED else record)
        position += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise ValueError(f'{path}: no ENDLIB record')
    return digest.hexdigest()


# Count each draw and the union
def main(arguments):
    kind = 'gds'
    if arguments[:1] == ['--markers']:
        kind = 'lyrdb'
        arguments = arguments[1:]
    folders = arguments
    if not folders:
        raise SystemExit('usage: scripts/drc_windows.py [--markers] DRC_FOLDER [DRC_FOLDER ...]')
    draws = []
    for folder in folders:
        files = glob.glob(os.path.join(folder, f'window*.{kind}'))
        if not files:
            raise SystemExit(f'{folder}: no window*.{kind}')
        with multiprocessing.Pool(4) as pool:
            counts = collections.Counter(pool.map(marker_hash if kind == 'lyrdb' else content_hash, sorted(files)))
        draws.append(counts)
        print(f'{folder}: {len(files)} windows, {len(counts)} distinct {"marker lists" if kind == "lyrdb" else "contents"}')
    union = set().union(*draws)
    repeated = {key for counts in draws for key, number in counts.items() if number > 1}
    high = len(union) - len(repeated) + sum(counts[key] for counts in draws for key in repeated)
    print(f'union: {len(union)} distinct contents, {len(union)} to {high} windows; '
          f'{len(repeated)} contents repeat within a draw')
    for i in range(len(draws)):
        for j in range(i + 1, len(draws)):
            shared = set(draws[i]) & set(draws[j])
            print(f'shared by {folders[i]} and {folders[j]}: {len(shared)} contents')


if __name__ == '__main__':
    try:
        main(sys.argv[1:])
    except ValueError as error:
        raise SystemExit(f'drc_windows: {error}')
