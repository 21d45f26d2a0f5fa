"""Rows of signoff/pending that the project's own checks own, and the figures they list."""
import os
import re

# A row gives its figures in its reason, after "figures:", separated by
# commas and ended by the sentence's period.
FIGURES = re.compile(r"\bfigures: (.+?)\.(?=\s|$)")


class Unreadable(Exception):
    pass


def read_rows(path):
    if not os.path.isfile(path):
        raise Unreadable("no open items file %s" % path)
    rows = {}
    for line in open(path):
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows.setdefault(words[0], []).append(words[1].strip() if len(words) > 1 else "")
    return rows


def listed(rows, key, item):
    """{name: (figure, tolerance)} of the row's figures; item matches one figure, its group 'figure' the number."""
    if key not in rows:
        return {}
    if len(rows[key]) > 1:
        raise Unreadable("%d rows %s" % (len(rows[key]), key))
    found = FIGURES.findall(rows[key][0])
    if len(found) != 1:
        raise Unreadable("row %s gives %s" % (key, "no figures" if not found else "figures twice"))
    figures = {}
    for text in found[0].split(", "):
        match = re.fullmatch(item, text.strip())
        if not match:
            raise Unreadable("row %s: unreadable figure '%s'" % (key, text.strip()))
        groups = sorted(match.re.groupindex, key=match.re.groupindex.get)
        name = " ".join(match.group(group) for group in groups if group != "figure")
        if name in figures:
            raise Unreadable("row %s gives %s twice" % (key, name))
        number = match.group("figure")
        decimals = len(number.partition(".")[2])
        # A figure stands for every value that rounds to it.
        figures[name] = (float(number), 0.5 * 10 ** -decimals)
    return figures


def compare(key, measured, figures, larger_is_worse, show):
    """Each miss against the row's figure for it.

    measured: {name: (figure, missed)}, figure None where nothing was timed.
    Returns the misses that the row does not cover, what could not be judged
    and a line for each covered miss.
    """
    misses, unjudged, covered = [], [], []
    sense = 1 if larger_is_worse else -1
    for name in sorted(measured):
        figure, missed = measured[name]
        if name not in figures:
            if missed:
                misses.append("%s %s, not listed under %s" % (name, show(figure), key))
            continue
        listed_figure, tolerance = figures[name]
        if not missed:
            misses.append("%s lists %s %s, which now meets at %s: remove or update the row" % (
                key, name, show(listed_figure), "no path" if figure is None else show(figure)))
        elif sense * (figure - listed_figure) > tolerance:
            misses.append("%s %s, worse than the %s that %s lists" % (name, show(figure), show(listed_figure), key))
        else:
            better = " (better than listed: update the row)" if sense * (listed_figure - figure) > tolerance else ""
            covered.append("%s %s, listed under %s at %s%s" % (name, show(figure), key, show(listed_figure), better))
    for name in sorted(set(figures) - set(measured)):
        unjudged.append("%s lists %s, which this run did not measure" % (key, name))
    return misses, unjudged, covered
