Mortirolo-BPC documents
=======================

Mortirolo-BPC is the max-shift ROI scaler and JPEG 2000 bit-plane coder of
the Earth-observation image compressor, built in IHP SG13G2 at 150 MHz.

- `Mortirolo-BPC specification <spec.rst>`_ describes how the block works,
  its memories, clocks and modes, its floorplan, power grid and spare
  cells, the metal-only respin and the budgets behind them.
- `Mortirolo-BPC interface <interface.rst>`_ specifies the ports and
  registers, fully enough to verify the block from.
- `Mortirolo-BPC integration notes <integration.rst>`_ say what the chip
  must provide around the block.
- `Mortirolo-BPC design review <design_review.rst>`_ keeps the review
  findings, their fixes and the runs that cover them.
- `Mortirolo-BPC release notes <releases.rst>`_ give each release's
  commit, changes, release run, and what it closed and left open.
