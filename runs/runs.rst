Runs
====

One row per run that decided something. Slack is in ns at the slow corner
(slow_1p08V_125C) in func_a unless stated, with scan registers, clock gates,
5% derate and the locked uncertainty in. Placed timing uses ideal clocks and
placement parasitics, and hold is before any repair. Area is the standard-cell
area of the synthesized netlist (non-scan registers) in um2. A commit with a
plus sign is the working tree of that commit with changes that the next commit
holds, "partial" is a sign-off run with ``--only``, and "stopped" is a whole
sign-off stopped before its end.

====  ==========  ===========  ==============  ========  =======  ========  =====  ===========  ===============================
Run   Commit      Stage        WNS             TNS       Hold     Overflow  DRC    Area         Record
====  ==========  ===========  ==============  ========  =======  ========  =====  ===========  ===============================
r01   7b5e796     synthesis    -1.05 (est.)    -148.9    n/a      n/a       n/a    876,340      `r01 <r01-first-synthesis.rst>`_
r02   7b5e796     placement    -3.086          -95.1     -0.560   n/a       n/a    876,340      `r02 <r02-first-placement.rst>`_
r03   ad0f029     placement    +0.250          0.0       -0.542   n/a       n/a    877,214      `r03 <r03-table-load.rst>`_
r04   8ca7f5c     function     n/a             n/a       n/a      n/a       n/a    n/a          `r04 <r04-first-mutants.rst>`_
r05   56852f4     route        +0.649          0.0       +0.200   1 edge    0      876,657      `r05 <r05-first-route.rst>`_
r06   56852f4     sign-off     -0.879 (scan)   -1.757    +0.040   n/a       0      876,657      `r06 <r06-first-signoff.rst>`_
r07   ab94332     route        +0.556          0.0       +0.200   2 edges   0      876,657      `r07 <r07-capture-hold.rst>`_
r08   ab94332     sign-off     -0.876 (scan)   -1.752    +0.016   2 edges   0      876,657      `r08 <r08-second-signoff.rst>`_
r09   9e9bd91+    partial      +0.047          0.0       -0.072   2 edges   n/a    876,657      `r09 <r09-ir-drop.rst>`_
r10   c1656da     partial      +0.252          0.0       -0.098   6 edges   n/a    876,657      `r10 <r10-clock-tree.rst>`_
r11   4fb0fda     flow         -0.066 (flow)   -0.132    +0.179   4 edges   0      876,657      `r10 <r10-clock-tree.rst>`_
r12   4fb0fda+    partial      +0.011          0.0       +0.083   4 edges   n/a    876,657      `r10 <r10-clock-tree.rst>`_
r13   ac01785     sign-off     +0.102          0.0       +0.097   3 edges   0      876,657      `r13 <r13-signoff.rst>`_
r14   f725989     release      +0.102          0.0       +0.097   3 edges   0      876,657      `r14 <r14-release.rst>`_
r15   4aad41e     release      +0.102          0.0       +0.097   3 edges   0      876,657      `r15 <r14-release.rst>`_
r16   2705ea2     sign-off     +0.141          0.0       +0.090   3 edges   0      876,657      `r16 <r16-clock-balance.rst>`_
r17   111506f     release      +0.141          0.0       +0.090   3 edges   0      876,657      `r17 <r17-release.rst>`_
r18   68d71e7     sign-off     +0.545          0.0       +0.114   1 edge    0      876,657      `r18 <r18-regions.rst>`_
r19   a2fc45f     release      +0.545          0.0       +0.114   1 edge    0      876,657      `r19 <r19-release.rst>`_
r20   021b8fe     release      +0.545          0.0       +0.114   1 edge    0      876,657      `r20 <r20-release.rst>`_
r21   8230efd+    analysis     n/a             n/a       n/a      n/a       n/a    n/a          `r21 <r21-mux-path.rst>`_
r22   25d572f+    antenna      n/a             n/a       n/a      n/a       0      n/a          `r22 <r22-antenna.rst>`_
r23   c014f05     release      +0.545          0.0       +0.114   1 edge    0      876,657      `r23 <r23-release.rst>`_
r24   3e3b1a2     sign-off     +0.554          0.0       +0.101   0         0      876,657      `r24 <r24-tree-regions.rst>`_
r25   cf909c2     release      +0.554          0.0       +0.101   0         0      876,657      `r25 <r25-release.rst>`_
r26   e5dc8b3     sign-off     +0.554          0.0       +0.101   0         0      876,657      `r26 <r26-record.rst>`_
r27   d3fab4b+    function     n/a             n/a       n/a      n/a       n/a    n/a          `r27 <r27-close-window.rst>`_
r28   7bf1ea5     sign-off     +0.554          0.0       +0.101   0         0      876,657      `r28 <r28-record.rst>`_
r29   f75a25e+    partial      +0.514          0.0       +0.174   0         n/a    876,997      `r29 <r29-reset-crossings.rst>`_
r30   a80cb7a     stopped      +0.514          0.0       +0.174   0         n/a    876,997      `r30 <r29-reset-crossings.rst>`_
r31   e8c9794     partial      +0.574          0.0       +0.105   0         n/a    876,997      `r31 <r29-reset-crossings.rst>`_
r32   e8c9794     sign-off     +0.574          0.0       +0.105   0         0      876,997      `r32 <r29-reset-crossings.rst>`_
r33   f61abe5     release      +0.574          0.0       +0.105   0         0      876,997      `r33 <r33-release.rst>`_
r34   65441b7+    partial      +0.509          0.0       +0.139   0         n/a    878,225      `r34 <r34-queue-reset.rst>`_
r35   e5202f6     sign-off     +0.509          0.0       +0.139   0         0      878,225      `r35 <r34-queue-reset.rst>`_
r36   19fb356     release      +0.509          0.0       +0.139   0         0      878,225      `r36 <r36-release.rst>`_
====  ==========  ===========  ==============  ========  =======  ========  =====  ===========  ===============================
