# ============================================================================
# tcl_settings.py
# Reads a flow settings file of plain Tcl set commands
# ============================================================================

import os
import re

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*(;#.*)?$")
REFERENCE = re.compile(r"\$(::env\((\w+)\)|(\w+))")


def split_list(text):
    """Split a Tcl list into its words, keeping nested braces as one word."""
    words = []
    depth = 0
    word = ""
    for character in text.strip():
        if character == "{":
            if depth > 0:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth > 0:
                word += character
            else:
                words.append(word)
                word = ""
        elif character.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


class Settings:
    def __init__(self, path):
        self.values = {}
        with open(path) as handle:
            for line in handle:
                match = SET_LINE.match(line)
                if match:
                    self.values[match.group(1)] = self.substitute(match.group(2))

    def substitute(self, text):
        def replace(match):
            if match.group(2):
                return os.environ.get(match.group(2), "")
            return self.values.get(match.group(3), match.group(0))
        text = REFERENCE.sub(replace, text)
        if text.startswith("{") and text.endswith("}") and len(split_list(text)) == 1:
            return text[1:-1]
        return text

    def text(self, name):
        return self.values[name]

    def number(self, name):
        return float(self.values[name])

    def words(self, name):
        return split_list(self.values[name])

    def groups(self, name):
        return [split_list(group) for group in split_list(self.values[name])]
