# ============================================================================
# settings.py - reader of the level settings files
# ============================================================================

import os
import re
import sys


def split_list(text):
    """Split a Tcl list into words, keeping braced words whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise ValueError(f"unbalanced braces in {text!r}")
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def value(text):
    """A word as a number where it reads as one."""
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        return text


def load(path):
    """Every 'set name value' of a settings file, values as text."""
    settings = {}
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not statement and line.lstrip().startswith("#"):
                continue
            statement += line
            if statement.count("{") != statement.count("}"):
                continue
            text = statement.strip()
            statement = ""
            if not text:
                continue
            match = re.match(r"set\s+(\w+)\s+(.*)$", text, re.S)
            if not match:
                raise ValueError(f"{path}: not a setting: {text.splitlines()[0]}")
            words = split_list(match.group(2))
            if len(words) != 1:
                raise ValueError(f"{path}: {match.group(1)} needs one value")
            settings[match.group(1)] = words[0]
    return settings


def level(name=None):
    """The settings of the level named by LEVEL."""
    name = name or os.environ["LEVEL"]
    root = os.path.dirname(os.path.abspath(__file__))
    return load(os.path.join(root, "levels", f"{name}.tcl"))


def pairs(text):
    """A Tcl list of name-value pairs as an ordered list of tuples."""
    words = split_list(text)
    if len(words) % 2:
        raise ValueError(f"odd list of pairs: {text!r}")
    return [(words[i], words[i + 1]) for i in range(0, len(words), 2)]


if __name__ == "__main__":
    for key, text in load(sys.argv[1]).items():
        print(f"{key:20} {text}")
