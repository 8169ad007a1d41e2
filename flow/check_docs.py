#!/usr/bin/env python3
"""Convert every reStructuredText document and fail on any docutils warning."""
import argparse
import io
import sys

import docutils.core
import docutils.utils

parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

failures = 0
for name in arguments.files:
    messages = io.StringIO()
    try:
        with open(name, encoding="utf-8") as handle:
            text = handle.read()
        docutils.core.publish_doctree(text, source_path=name, settings_overrides={
            "report_level": 2, "halt_level": 5, "warning_stream": messages})
    except (OSError, UnicodeDecodeError, docutils.utils.SystemMessage) as error:
        messages.write(f"{name}: {error}\n")
    if messages.getvalue():
        failures += 1
        print(f"FAIL {name}")
        print(messages.getvalue().rstrip())

print(f"{len(arguments.files) - failures} documents pass, {failures} fail")
sys.exit(1 if failures else 0)
