"""Open items of the project's own checks, from signoff/pending.

signoff/pending lists a row for each open item: NAME:CHECK[:ITEM] and a reason for a sign-off
check, or a plain key and a reason for one of the project's own checks. A check that the project
writes reads its own key here. A target that it misses while its key is listed is reported as
OPEN with the listed reason and does not fail; a key that is listed while the target is met fails,
so that the row is dropped once the item is closed.
"""


def read_open_items(path):
    """Plain keys of the list and their reasons; sign-off rows (with a colon) are left out."""
    items = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 1)
            if len(words) < 2:
                raise ValueError("%s:%d: row %s has no reason" % (path, number, words[0]))
            key, reason = words
            if ":" not in key:
                items[key] = reason
    return items


def settle(key, items, failures):
    """Split a check's failures into failures and open lines, by the check's key.

    Returns (failures, open_lines). With the key listed and no failure, the stale row fails.
    """
    if key is None or key not in items:
        return failures, []
    if not failures:
        return ["%s is listed open in signoff/pending, but the target is met: drop the row" % key], []
    reason = items[key]
    return [], ["OPEN %s (signoff/pending %s: %s)" % (failure, key, reason) for failure in failures]
