Top mutants at a higher patience (top_mutants_p20)
==================================================

The closing run t36 left the top's mutants open at 25 of 30 caught (26 needed), with one mutant replaced as proved
equal and five survivors. Sign-off tries to prove a survivor equal to the design and then to set it aside, and its help
gives ``patience`` as the setting for a large design. This run asked whether a higher patience lets that analysis
decide the five.

The mutants check ran alone on the closing build (commit ca8e90e's inputs), with ``patience = 20`` in place of 3 and
the draw, the design and the configuration otherwise unchanged::

    signoff run -j 6 signoff/gunnel_fec.toml --only mutants --out build/signoff/mut_p20

It took 725 s and gave the closing run's verdicts::

    OPEN  mutants      1 of 2 items passed, 725 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The tool logs show why. Each survivor's proof runs ABC under ``prlimit --cpu=20`` and its set-aside analysis under
``prlimit --cpu=33``, and both limits are the same in the closing run at ``patience = 3``. ``patience`` does not
reach them. The proof logs of the four undecided survivors are empty: the process reached its limit before it printed
a verdict.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Survivor
     - Proof (20 s CPU)
     - Set-aside analysis (33 s CPU)
   * - ``bank_slice.sv:331``
     - undecided
     - undecided, 16 frames reached
   * - ``mpeg_sync.sv:471``
     - undecided
     - undecided
   * - ``settings_sync.sv:40``
     - undecided
     - undecided
   * - ``symbol_pacer.sv:48``
     - undecided
     - undecided, 60 frames reached
   * - ``clock_gate.sv:14`` (status copy of channel 10)
     - differs
     - not set aside, differs in frame 0
   * - ``depuncture.sv:130`` (control draw)
     - undecided
     - undecided

Two of the undecided survivors (``settings_sync.sv:40``, ``symbol_pacer.sv:48``) and the control survivor are proved
by the project's own miters, which mask each output where its reader ignores it (``make mutant-proofs``). That own
check stands in. The item stays open in ``signoff/pending`` with a reason that begins with ``tool:``, since no setting
of the project gives the command's analysis the time it needs at this size. ``patience`` stays at 3 in the
configuration, since 20 changed nothing but the time-outs of the other tools.

Not tried: a run of the proofs without the CPU limit, since the mutated netlists are removed after the check.
