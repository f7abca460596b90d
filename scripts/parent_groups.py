#!/usr/bin/env python3
# ------------------------------------------------------------------
# parent_groups.py  View less flat slack by port group, from check-parent
# ------------------------------------------------------------------
# Reads the per-port slack files that 'make check-parent' leaves in
# build/checks/parent (PORT SETUP HOLD, ps, 'none' where a port has no such
# path) and prints, for each port group, check, corner and clock edge, the
# range of view less flat slack: the table of integration notes 3.3. It
# judges nothing; check-parent is the check.

import os
import sys
def load(f):
    d={}
    for l in open(f):
        p,s,h=l.split(); d[p]=tuple(None if x=='none' else float(x) for x in (s,h))
    return d
def group(p):
    b=p.split('[')[0]
    if b.startswith('ahb_'):
        return 'AHB-Lite out' if b in ('ahb_rdata','ahb_readyout','ahb_resp') else 'AHB-Lite in'
    if b in ('task_tready','fill_tready','cost_tvalid','cost_tdata','cost_tlast'): return 'Stream out'
    if b.startswith(('task_','fill_','cost_')): return 'Stream in'
    return 'other:'+b
folder=sys.argv[1] if len(sys.argv) > 1 else 'build/checks/parent'
res={}
for corner in ('slow','fast'):
    for edge in ('direct','limit'):
        v=load(os.path.join(folder, f'view_{corner}_{edge}_ports.txt')); fl=load(os.path.join(folder, f'flat_{corner}_{edge}_ports.txt'))
        for p in v:
            if p not in fl: continue
            g=group(p)
            for i,chk in enumerate(('setup','hold')):
                if v[p][i] is None or fl[p][i] is None: continue
                d=v[p][i]-fl[p][i]
                key=(g,chk,corner,edge)
                lo,hi=res.get(key,(1e9,-1e9)); res[key]=(min(lo,d),max(hi,d))
for g in ('Stream in','Stream out','AHB-Lite in','AHB-Lite out'):
    for chk in ('setup','hold'):
        cells=[]
        for corner in ('slow','fast'):
            for edge in ('direct','limit'):
                lo,hi=res.get((g,chk,corner,edge),(0,0))
                cells.append(f"{lo:+.2f} to {hi:+.2f} ps")
        print(f"{g:13s} {chk:5s}  "+"  ".join(f"{c:18s}" for c in cells))
print('groups:', ', '.join(sorted(set(k[0] for k in res))))
