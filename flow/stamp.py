#!/usr/bin/env python3
# ==========================================================================
# stamp.py : content stamp of a layout stage's inputs
# ==========================================================================

import hashlib
import sys
from pathlib import Path

# The stamp is rewritten only when a hash differs, so that make, which goes
# by dates, redoes a stage only when the content of one of its inputs changed.
# Arguments that are not files (name=value) are hashed as text.
stamp = Path(sys.argv[1])
lines = []
for item in sys.argv[2:]:
    path = Path(item)
    if path.is_file():
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
    elif "=" in item:
        digest = hashlib.sha256(item.encode()).hexdigest()
    else:
        sys.exit(f"stamp.py: input {item} of {stamp.name} is missing")
    lines.append(f"{digest}  {item}")
text = "\n".join(lines) + "\n"

if not stamp.is_file() or stamp.read_text() != text:
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")
