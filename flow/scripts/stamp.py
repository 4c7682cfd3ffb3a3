#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py  Content hash of a stage's inputs, rewritten only on change
# ----------------------------------------------------------------------------
import hashlib
import sys
from pathlib import Path

out = Path(sys.argv[1])
digest = hashlib.sha256()
for item in sys.argv[2:]:
    digest.update(item.encode())
    if not item.startswith("="):
        digest.update(Path(item).read_bytes())
text = digest.hexdigest() + "\n"

# The file's date changes only with its content, so make redoes a stage only
# when one of its inputs really changed.
if not out.exists() or out.read_text() != text:
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
