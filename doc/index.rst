=============
Tapaculo-RF
=============

* `Tapaculo-RF design plan <plan.rst>`_: the specification, with floorplan, clocking and budgets
* `Operand store interface <interface.rst>`_: ports, registers and behaviour at the ports
* `Design review <design_review.rst>`_: failing cases found in the plan and their fixes
* `Integration notes <integration.rst>`_: views, outline, pins, clocks, resets and scan at the block boundary
* `Operand store release notes <release_notes.rst>`_: what each release changed, with its figures and runs
