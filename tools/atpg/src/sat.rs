//! Proofs on the cone of one fault: good and faulty machine in dual rail
//! (known one, known zero), so that an unknown input stays unknown, and
//! quaigh's SAT call on the miter.

use std::collections::HashMap;

use quaigh::network::NaryType;
use quaigh::{Gate, Network, Signal};

use crate::model::{Level, Op};

#[derive(Clone, Copy, PartialEq, Eq, Debug)]
pub enum Mode {
    Free,
    Unknown,
    Fixed(bool),
}

#[derive(Clone, Copy, PartialEq, Eq, Debug)]
pub enum Proof {
    /// No observed point lies in the fault's cone
    NoPath,
    Undetectable,
    /// A pattern exists; the values of the free inputs
    Detectable,
}

#[derive(Clone, Copy)]
struct Rail {
    one: Signal,
    zero: Signal,
}

impl Rail {
    fn not(self) -> Rail {
        Rail {
            one: self.zero,
            zero: self.one,
        }
    }
}

struct Builder {
    net: Network,
}

impl Builder {
    fn and(&mut self, v: Vec<Signal>) -> Signal {
        if v.iter().any(|s| *s == Signal::zero()) {
            return Signal::zero();
        }
        let v: Vec<Signal> = v.into_iter().filter(|s| *s != Signal::one()).collect();
        match v.len() {
            0 => Signal::one(),
            1 => v[0],
            _ => self.net.add(Gate::Nary(v.into(), NaryType::And)),
        }
    }

    fn or(&mut self, v: Vec<Signal>) -> Signal {
        if v.iter().any(|s| *s == Signal::one()) {
            return Signal::one();
        }
        let v: Vec<Signal> = v.into_iter().filter(|s| *s != Signal::zero()).collect();
        match v.len() {
            0 => Signal::zero(),
            1 => v[0],
            _ => self.net.add(Gate::Nary(v.into(), NaryType::Or)),
        }
    }

    fn gate(&mut self, op: Op, ins: &[Rail]) -> Rail {
        match op {
            Op::Buf => ins[0],
            Op::And | Op::Nand => {
                let r = Rail {
                    one: self.and(ins.iter().map(|r| r.one).collect()),
                    zero: self.or(ins.iter().map(|r| r.zero).collect()),
                };
                if op == Op::Nand {
                    r.not()
                } else {
                    r
                }
            }
            Op::Or | Op::Nor => {
                let r = Rail {
                    one: self.or(ins.iter().map(|r| r.one).collect()),
                    zero: self.and(ins.iter().map(|r| r.zero).collect()),
                };
                if op == Op::Nor {
                    r.not()
                } else {
                    r
                }
            }
            Op::Xor | Op::Xnor => {
                let mut r = Rail {
                    one: Signal::zero(),
                    zero: Signal::one(),
                };
                for b in ins {
                    let p = self.and(vec![r.one, b.zero]);
                    let q = self.and(vec![r.zero, b.one]);
                    let s = self.and(vec![r.one, b.one]);
                    let t = self.and(vec![r.zero, b.zero]);
                    r = Rail {
                        one: self.or(vec![p, q]),
                        zero: self.or(vec![s, t]),
                    };
                }
                if op == Op::Xnor {
                    r.not()
                } else {
                    r
                }
            }
            Op::Mux => {
                let (s, a, b) = (ins[0], ins[1], ins[2]);
                let o1 = self.and(vec![s.one, a.one]);
                let o2 = self.and(vec![s.zero, b.one]);
                let o3 = self.and(vec![a.one, b.one]);
                let z1 = self.and(vec![s.one, a.zero]);
                let z2 = self.and(vec![s.zero, b.zero]);
                let z3 = self.and(vec![a.zero, b.zero]);
                Rail {
                    one: self.or(vec![o1, o2, o3]),
                    zero: self.or(vec![z1, z2, z3]),
                }
            }
        }
    }
}

/// Scratch marks reused between proofs of one thread
pub struct Cones {
    in_fanout: Vec<u32>,
    in_support: Vec<u32>,
    epoch: u32,
}

impl Cones {
    pub fn new(level: &Level) -> Cones {
        Cones {
            in_fanout: vec![0; level.n_values()],
            in_support: vec![0; level.n_values()],
            epoch: 0,
        }
    }
}

/// Whether some pattern makes good and faulty values known and different at
/// one of the observed values. `modes` gives each input's treatment,
/// `observed` marks the observed values. Returns the proof and, when
/// detectable, the input values of the pattern (unknown inputs as None).
pub fn prove(
    level: &Level,
    site: u32,
    stuck: bool,
    modes: &[Mode],
    observed: &[bool],
    cones: &mut Cones,
) -> (Proof, Option<Vec<Option<bool>>>) {
    cones.epoch += 1;
    let epoch = cones.epoch;

    // Fanout cone and the observed values in it
    let mut stack = vec![site];
    let mut fanout = Vec::new();
    cones.in_fanout[site as usize] = epoch;
    while let Some(v) = stack.pop() {
        fanout.push(v);
        for &u in level.users(v) {
            if cones.in_fanout[u as usize] != epoch {
                cones.in_fanout[u as usize] = epoch;
                stack.push(u);
            }
        }
    }
    let targets: Vec<u32> = fanout
        .iter()
        .copied()
        .filter(|&v| observed[v as usize])
        .collect();
    if targets.is_empty() {
        return (Proof::NoPath, None);
    }

    // Support of the observed values
    let mut support = Vec::new();
    let mut stack: Vec<u32> = targets.clone();
    for &t in &targets {
        cones.in_support[t as usize] = epoch;
    }
    while let Some(v) = stack.pop() {
        support.push(v);
        if level.is_node(v) {
            for &e in level.fanin_of(v) {
                let s = e >> 1;
                if cones.in_support[s as usize] != epoch {
                    cones.in_support[s as usize] = epoch;
                    stack.push(s);
                }
            }
        }
    }
    support.sort_unstable();

    let mut b = Builder {
        net: Network::new(),
    };
    let mut good: HashMap<u32, Rail> = HashMap::with_capacity(support.len());
    let mut faulty: HashMap<u32, Rail> = HashMap::new();
    let mut free_inputs: Vec<(u32, usize)> = Vec::new();
    good.insert(
        level.const0(),
        Rail {
            one: Signal::zero(),
            zero: Signal::one(),
        },
    );
    good.insert(
        level.const1(),
        Rail {
            one: Signal::one(),
            zero: Signal::zero(),
        },
    );
    let stuck_rail = if stuck {
        Rail {
            one: Signal::one(),
            zero: Signal::zero(),
        }
    } else {
        Rail {
            one: Signal::zero(),
            zero: Signal::one(),
        }
    };
    for &v in &support {
        if (v as usize) < level.n_inputs {
            let rail = match modes[v as usize] {
                Mode::Free => {
                    let s = b.net.add_input();
                    free_inputs.push((v, b.net.nb_inputs() - 1));
                    Rail { one: s, zero: !s }
                }
                Mode::Unknown => Rail {
                    one: Signal::zero(),
                    zero: Signal::zero(),
                },
                Mode::Fixed(true) => Rail {
                    one: Signal::one(),
                    zero: Signal::zero(),
                },
                Mode::Fixed(false) => Rail {
                    one: Signal::zero(),
                    zero: Signal::one(),
                },
            };
            good.insert(v, rail);
            if v == site {
                faulty.insert(v, stuck_rail);
            }
            continue;
        }
        if !level.is_node(v) {
            continue;
        }
        let fanin = level.fanin_of(v).to_vec();
        let op = level.op_of(v);
        let get = |map: &HashMap<u32, Rail>, e: u32| -> Rail {
            let r = map[&(e >> 1)];
            if e & 1 != 0 {
                r.not()
            } else {
                r
            }
        };
        let ins: Vec<Rail> = fanin.iter().map(|&e| get(&good, e)).collect();
        let g = b.gate(op, &ins);
        good.insert(v, g);
        if v == site {
            faulty.insert(v, stuck_rail);
        } else if cones.in_fanout[v as usize] == epoch {
            let ins: Vec<Rail> = fanin
                .iter()
                .map(|&e| {
                    let s = e >> 1;
                    let r = if cones.in_fanout[s as usize] == epoch {
                        faulty.get(&s).copied().unwrap_or(good[&s])
                    } else {
                        good[&s]
                    };
                    if e & 1 != 0 {
                        r.not()
                    } else {
                        r
                    }
                })
                .collect();
            let f = b.gate(op, &ins);
            faulty.insert(v, f);
        }
    }

    let mut differences = Vec::new();
    for &t in &targets {
        let g = good[&t];
        let f = faulty[&t];
        let d1 = b.and(vec![g.one, f.zero]);
        let d2 = b.and(vec![g.zero, f.one]);
        differences.push(d1);
        differences.push(d2);
    }
    let out = b.or(differences);
    if out == Signal::zero() {
        return (Proof::Undetectable, None);
    }
    let mut net = b.net;
    net.add_output(out);
    let n_free = net.nb_inputs();
    let result = if out == Signal::one() {
        Some(vec![false; n_free])
    } else {
        net.make_canonical();
        net.cleanup();
        quaigh::equiv::prove(&net)
    };
    match result {
        None => (Proof::Undetectable, None),
        Some(values) => {
            let mut pattern = vec![None; level.n_inputs];
            for (input, modes_index) in &free_inputs {
                pattern[*input as usize] = Some(values[*modes_index]);
            }
            for (i, m) in modes.iter().enumerate() {
                if let Mode::Fixed(v) = m {
                    pattern[i] = Some(*v);
                }
            }
            (Proof::Detectable, Some(pattern))
        }
    }
}
