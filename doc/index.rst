Songyuan-GSB
============

Songyuan-GSB is the grid-sample backward engine of one compute cluster, built in
ASAP7 for 850 MHz. Its documents are the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - contents
   * - `Specification <plan.html>`_ (``plan.rst``)
     - function, number formats, pipelines, job rules, rate, resets, clocking,
       floorplan and power
   * - `Interface <interface.html>`_ (``interface.rst``)
     - ports, registers, stream formats, stream relations, requests that meet
       and reset behaviour at the ports
   * - `Design review <design_review.html>`_ (``design_review.rst``)
     - failing cases found in the plan, with their fixes and covering runs
   * - `Integration notes <integration.html>`_ (``integration.rst``)
     - hand-off views, outline and pins, clock entry, resets, port budgets, scan, power and
       SRAM power assumptions, reserved tracks and the limits of the abstracts
   * - `Release 1.0 <release.html>`_ (``release.rst``)
     - contents, verdicts, results and open items of release 1.0

The pages render with ``python3 -m docutils FILE.rst FILE.html``.
