# Cells of release 1.4's final DEF (name, master, place, orientation), by scripts/cell_digest.py
cells 182615
fillers 113469
sha256 c6a8a924798dd3c2430828c90c6aac3f858c081af7a13136ae2dc1e7b437f5a3
