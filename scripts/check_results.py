"""Pass and FAIL lines of the project's checks, a count of failures, and
file digests."""

import hashlib

failures = 0


def result(ok, item, text):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {item}: {text}")
    if not ok:
        failures += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()
