Withdrawn SRAM shape
====================

The technology set-up (``make tech``) copies the ASAP7 platform to
``build/flow/platform/asap7`` and deletes every view of ``fakeram_256x128``
from the copy: its LEF, its Liberty and its Verilog model (the kit has no GDS
of its own for the fakerams). The flow reads only the copy.

``make tech-check`` links a one-instance netlist of ``fakeram_256x128``, first
against the installed kit, where it must link, and then against the copy,
where it must fail. The run on the first flow build gave::

   $ make tech-check
   tech: up to date
   bash flow/tech_check.sh build/flow/platform/asap7 build/flow/tech_check
   PASS: fakeram_256x128 links against the kit and fails against build/flow/platform/asap7:
   ERROR: Module `\fakeram_256x128' referenced in module `\probe' in cell `\u_ram' is not part of the design.

The same check runs in CI as the step ``withdrawn-macro``.
