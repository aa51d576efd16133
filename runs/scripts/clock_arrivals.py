#!/usr/bin/env python3
"""Summary of runs/scripts/clock_arrivals.tcl's file (analysis only): the
register arrivals at SS and FF, by 10 um band of y, and the skew from each
e4_line register to the e5_line register of its bit, which it drives
through one inverter. The figures count the pins that arrive after 250 ps
at SS: the .tcl lists every instance with a CLK pin, and the bank's two
clock gates, which sit higher in the tree, arrive before that.
    python3 runs/scripts/clock_arrivals.py FOLDER   (reads FOLDER/arr.txt)
"""
import collections,statistics,sys,re
d=sys.argv[1]
regs=[];bufs={}
for l in open(d+'/arr.txt'):
    f=l.split()
    if f[0]=='B':
        bufs[f[1]]=dict(m=f[2],x=float(f[3]),y=float(f[4]),amax=float(f[5]),amin=float(f[6]),inn=f[7],out=f[8],fo=int(f[9]))
    else:
        regs.append(dict(n=f[0],m=f[1],x=float(f[2]),y=float(f[3]),amax=float(f[4]),amin=float(f[5]),net=f[6],drv=f[7]))
a=[r['amax'] for r in regs if r['amax']>250]; b=[r['amin'] for r in regs if r['amax']>250]
print('regs',len(regs),'SS mean %.1f min %.1f max %.1f sd %.1f | FF mean %.1f min %.1f max %.1f'%(statistics.mean(a),min(a),max(a),statistics.pstdev(a),statistics.mean(b),min(b),max(b)))
print('SS hist',sorted(collections.Counter(int(x//10)*10 for x in a).items()))
for lo in range(0,160,10):
    s=[r['amax'] for r in regs if lo<=r['y']<lo+10]
    if s: print(' y',lo,len(s),round(statistics.mean(s)),round(min(s)),round(max(s)))
def bit(n):
    m=re.search(r'e[45]_line\\?\[(\d+)',n); return int(m.group(1)) if m else None
e4={bit(r['n']):r for r in regs if 'e4_line' in r['n']}
e5={bit(r['n']):r for r in regs if 'e5_line' in r['n']}
sk=sorted(((e5[k]['amin']-e4[k]['amin']),(e5[k]['amax']-e4[k]['amax']),k) for k in e5 if k in e4)
print('e5-e4 FF skew: max %.1f mean %.1f; SS max %.1f'%(sk[-1][0],statistics.mean(s[0] for s in sk),max(s[1] for s in sk)))
print(' FF hist',sorted(collections.Counter(int(s[0]//10)*10 for s in sk).items()))
