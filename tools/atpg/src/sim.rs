//! Three-valued simulation of 64 patterns at a time, and stuck-at fault
//! propagation from one site by events.

use std::cmp::Reverse;
use std::collections::BinaryHeap;

use crate::model::{Level, Op};

/// Bit i of `one` set: pattern i sees 1; of `zero`: sees 0; neither: unknown.
#[derive(Clone, Copy, Debug, PartialEq, Eq, Default)]
pub struct V {
    pub one: u64,
    pub zero: u64,
}

pub const X: V = V { one: 0, zero: 0 };
pub const ONE: V = V { one: !0, zero: 0 };
pub const ZERO: V = V { one: 0, zero: !0 };

impl V {
    #[inline]
    pub fn not(self) -> V {
        V {
            one: self.zero,
            zero: self.one,
        }
    }

    #[inline]
    pub fn from_bool(b: bool) -> V {
        if b {
            ONE
        } else {
            ZERO
        }
    }
}

/// Patterns where both values are known and differ
#[inline]
pub fn differ(a: V, b: V) -> u64 {
    (a.one & b.zero) | (a.zero & b.one)
}

#[inline]
fn fetch(values: &[V], encoded: u32) -> V {
    let v = values[(encoded >> 1) as usize];
    if encoded & 1 != 0 {
        v.not()
    } else {
        v
    }
}

#[inline]
pub fn eval_gate(op: Op, fanin: &[u32], get: impl Fn(u32) -> V) -> V {
    match op {
        Op::Buf => get(fanin[0]),
        Op::And | Op::Nand => {
            let mut r = ONE;
            for &f in fanin {
                let v = get(f);
                r.one &= v.one;
                r.zero |= v.zero;
            }
            if op == Op::Nand {
                r.not()
            } else {
                r
            }
        }
        Op::Or | Op::Nor => {
            let mut r = ZERO;
            for &f in fanin {
                let v = get(f);
                r.one |= v.one;
                r.zero &= v.zero;
            }
            if op == Op::Nor {
                r.not()
            } else {
                r
            }
        }
        Op::Xor | Op::Xnor => {
            let mut r = ZERO;
            for &f in fanin {
                let v = get(f);
                r = V {
                    one: (r.one & v.zero) | (r.zero & v.one),
                    zero: (r.one & v.one) | (r.zero & v.zero),
                };
            }
            if op == Op::Xnor {
                r.not()
            } else {
                r
            }
        }
        Op::Mux => {
            let s = get(fanin[0]);
            let a = get(fanin[1]);
            let b = get(fanin[2]);
            V {
                one: (s.one & a.one) | (s.zero & b.one) | (a.one & b.one),
                zero: (s.one & a.zero) | (s.zero & b.zero) | (a.zero & b.zero),
            }
        }
    }
}

/// Good machine values for one block of patterns; inputs given, nodes computed
pub fn simulate(level: &Level, input_values: &[V]) -> Vec<V> {
    let mut values = vec![X; level.n_values()];
    values[..level.n_inputs].copy_from_slice(input_values);
    values[level.const0() as usize] = ZERO;
    values[level.const1() as usize] = ONE;
    for node in 0..level.n_nodes {
        let fanin =
            &level.fanin[level.fanin_start[node] as usize..level.fanin_start[node + 1] as usize];
        let v = eval_gate(level.ops[node], fanin, |e| fetch(&values, e));
        values[level.n_inputs + node] = v;
    }
    values
}

/// Scratch state of one thread for fault propagation
pub struct Propagator {
    faulty: Vec<V>,
    stamp: Vec<u32>,
    queued: Vec<u32>,
    epoch: u32,
    heap: BinaryHeap<Reverse<u32>>,
    pub changed: Vec<u32>,
}

impl Propagator {
    pub fn new(level: &Level) -> Propagator {
        Propagator {
            faulty: vec![X; level.n_values()],
            stamp: vec![0; level.n_values()],
            queued: vec![0; level.n_values()],
            epoch: 0,
            heap: BinaryHeap::new(),
            changed: Vec::new(),
        }
    }

    #[inline]
    pub fn value(&self, good: &[V], v: u32) -> V {
        if self.stamp[v as usize] == self.epoch {
            self.faulty[v as usize]
        } else {
            good[v as usize]
        }
    }

    /// Propagates the fault `site` stuck at `stuck` over the patterns in
    /// `valid`; `changed` then lists every value that differs from the good
    /// machine.
    pub fn run(&mut self, level: &Level, good: &[V], site: u32, stuck: bool, valid: u64) {
        self.epoch = self.epoch.wrapping_add(1);
        if self.epoch == 0 {
            self.stamp.iter_mut().for_each(|s| *s = 0);
            self.queued.iter_mut().for_each(|s| *s = 0);
            self.epoch = 1;
        }
        self.changed.clear();
        let forced = V::from_bool(stuck);
        let g = good[site as usize];
        if (g.one ^ forced.one) & valid == 0 && (g.zero ^ forced.zero) & valid == 0 {
            return;
        }
        self.set(site, forced);
        for &u in level.users(site) {
            self.push(u);
        }
        while let Some(Reverse(v)) = self.heap.pop() {
            let node = v as usize - level.n_inputs;
            let fanin =
                &level.fanin[level.fanin_start[node] as usize..level.fanin_start[node + 1] as usize];
            let new = eval_gate(level.ops[node], fanin, |e| {
                let x = self.value(good, e >> 1);
                if e & 1 != 0 {
                    x.not()
                } else {
                    x
                }
            });
            let g = good[v as usize];
            if ((new.one ^ g.one) | (new.zero ^ g.zero)) & valid != 0 {
                self.set(v, new);
                for &u in level.users(v) {
                    self.push(u);
                }
            }
        }
    }

    #[inline]
    fn set(&mut self, v: u32, value: V) {
        self.stamp[v as usize] = self.epoch;
        self.faulty[v as usize] = value;
        self.changed.push(v);
    }

    #[inline]
    fn push(&mut self, v: u32) {
        if self.queued[v as usize] != self.epoch {
            self.queued[v as usize] = self.epoch;
            self.heap.push(Reverse(v));
        }
    }
}

/// Input values of patterns `start..start + 64` (fewer at the end); a pattern
/// holds 0, 1 or 2 (unknown) per input.
pub fn block_inputs(level: &Level, patterns: &[Vec<u8>], start: usize) -> (Vec<V>, u64) {
    let mut values = vec![X; level.n_inputs];
    let end = (start + 64).min(patterns.len());
    for (bit, pattern) in patterns[start..end].iter().enumerate() {
        for (i, &b) in pattern.iter().enumerate() {
            match b {
                0 => values[i].zero |= 1 << bit,
                1 => values[i].one |= 1 << bit,
                _ => {}
            }
        }
    }
    let count = end - start;
    let valid = if count == 64 { !0 } else { (1u64 << count) - 1 };
    (values, valid)
}

/// First detecting pattern of each fault (site value, stuck value), where a
/// detection is a known good and a known faulty value that differ at an
/// observed value. Faults given as `skip` are not simulated.
pub fn fault_sim(
    level: &Level,
    patterns: &[Vec<u8>],
    faults: &[(u32, bool)],
    skip: &[bool],
    observed: &[bool],
    threads: usize,
) -> Vec<Option<u32>> {
    use std::sync::atomic::{AtomicUsize, Ordering};
    use std::sync::Mutex;

    let mut first: Vec<Option<u32>> = vec![None; faults.len()];
    let mut remaining: Vec<usize> = (0..faults.len()).filter(|&f| !skip[f]).collect();
    let mut props: Vec<Propagator> = (0..threads).map(|_| Propagator::new(level)).collect();
    let mut start = 0;
    while start < patterns.len() && !remaining.is_empty() {
        let (inputs, valid) = block_inputs(level, patterns, start);
        let good = simulate(level, &inputs);
        let next = AtomicUsize::new(0);
        let found: Mutex<Vec<(usize, u32)>> = Mutex::new(Vec::new());
        std::thread::scope(|scope| {
            for prop in props.iter_mut() {
                let next = &next;
                let found = &found;
                let remaining = &remaining;
                let good = &good;
                scope.spawn(move || {
                    let mut local = Vec::new();
                    loop {
                        let begin = next.fetch_add(256, Ordering::Relaxed);
                        if begin >= remaining.len() {
                            break;
                        }
                        for &f in &remaining[begin..(begin + 256).min(remaining.len())] {
                            let (site, stuck) = faults[f];
                            prop.run(level, good, site, stuck, valid);
                            let mut mask = 0u64;
                            for &v in &prop.changed {
                                if observed[v as usize] {
                                    mask |= differ(good[v as usize], prop.value(good, v));
                                }
                            }
                            mask &= valid;
                            if mask != 0 {
                                local.push((f, start as u32 + mask.trailing_zeros()));
                            }
                        }
                    }
                    found.lock().unwrap().extend(local);
                });
            }
        });
        for (f, p) in found.into_inner().unwrap() {
            first[f] = Some(p);
        }
        remaining.retain(|&f| first[f].is_none());
        start += 64;
    }
    first
}
