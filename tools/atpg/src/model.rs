//! Test model of one level as written by scripts/atpg_model.py: the network
//! through quaigh's bench reader, names and roles from the map file.

use std::collections::HashMap;
use std::fs::File;
use std::io::{BufRead, BufReader};

use quaigh::network::{BinaryType, NaryType, TernaryType};
use quaigh::{Gate, Network, Signal};

use crate::fail;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Op {
    Buf,
    And,
    Or,
    Nand,
    Nor,
    Xor,
    Xnor,
    Mux,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum InRole {
    Pi,
    Held,
    Xin,
    Flop,
    MacroOut,
    PartOut,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum OutRole {
    Po,
    Next,
    PartIn,
    MacroIn,
    ScanOut,
}

pub struct Input {
    pub role: InRole,
    pub name: String,
    pub capture: Option<bool>,
    pub shift: Option<bool>,
    pub generator: Option<usize>,
}

pub struct Output {
    pub role: OutRole,
    pub name: String,
    pub value: u32,
}

pub struct Site {
    pub instance: String,
    pub pin: String,
    pub node: Option<u32>,
    pub flags: Vec<String>,
}

impl Site {
    pub fn has(&self, flag: &str) -> bool {
        self.flags.iter().any(|f| f == flag)
    }

    pub fn tie(&self) -> Option<bool> {
        self.flags
            .iter()
            .find_map(|f| f.strip_prefix("tie=").map(|v| v == "1"))
    }
}

/// One element of a traced chain: a flop with the parity of the path
/// before it, or a partition's chain j
pub struct Link {
    pub kind: String,
    pub name: String,
    pub detail: String,
}

pub struct Feed {
    pub pin: String,
    pub kind: String,
    pub name: String,
    pub parity: bool,
}

/// One level's model. Values are numbered inputs first, then nodes, then the
/// two constants.
pub struct Level {
    pub name: String,
    pub n_inputs: usize,
    pub n_nodes: usize,
    pub ops: Vec<Op>,
    pub fanin_start: Vec<u32>,
    pub fanin: Vec<u32>,
    pub fanout_start: Vec<u32>,
    pub fanout: Vec<u32>,
    pub inputs: Vec<Input>,
    pub outputs: Vec<Output>,
    pub sites: Vec<Site>,
    pub critical: Vec<(u32, String, String)>,
    pub chains: Vec<(usize, Vec<Link>)>,
    pub feeds: Vec<Feed>,
    pub input_index: HashMap<String, usize>,
}

impl Level {
    pub fn const0(&self) -> u32 {
        (self.n_inputs + self.n_nodes) as u32
    }

    pub fn const1(&self) -> u32 {
        self.const0() + 1
    }

    pub fn n_values(&self) -> usize {
        self.n_inputs + self.n_nodes + 2
    }

    pub fn is_node(&self, value: u32) -> bool {
        (value as usize) >= self.n_inputs && (value as usize) < self.n_inputs + self.n_nodes
    }

    pub fn fanin_of(&self, value: u32) -> &[u32] {
        let node = value as usize - self.n_inputs;
        &self.fanin[self.fanin_start[node] as usize..self.fanin_start[node + 1] as usize]
    }

    pub fn op_of(&self, value: u32) -> Op {
        self.ops[value as usize - self.n_inputs]
    }

    pub fn users(&self, value: u32) -> &[u32] {
        let v = value as usize;
        &self.fanout[self.fanout_start[v] as usize..self.fanout_start[v + 1] as usize]
    }
}

fn parse_value(text: &str) -> Option<bool> {
    match text {
        "0" => Some(false),
        "1" => Some(true),
        _ => None,
    }
}

pub fn load(dir: &str, name: &str) -> Level {
    let bench_path = format!("{dir}/{name}.bench");
    let map_path = format!("{dir}/{name}.map");
    let file = File::open(&bench_path).unwrap_or_else(|e| fail(&format!("{bench_path}: {e}")));
    let network = quaigh::io::read_bench(file)
        .unwrap_or_else(|e| fail(&format!("{bench_path}: the bench reader failed: {e}")));
    let statements = read_statements(&bench_path);
    let n_inputs = network.nb_inputs();
    let n_nodes = network.nb_nodes();
    if statements.len() != n_nodes {
        fail(&format!(
            "{bench_path}: {} statements, the reader made {} gates",
            statements.len(),
            n_nodes
        ));
    }

    let encode = |s: &Signal| -> u32 {
        let (index, inverted) = if *s == Signal::zero() {
            ((n_inputs + n_nodes) as u32, false)
        } else if *s == Signal::one() {
            ((n_inputs + n_nodes + 1) as u32, false)
        } else if s.is_input() {
            (s.input(), s.is_inverted())
        } else {
            ((n_inputs as u32) + s.var(), s.is_inverted())
        };
        (index << 1) | inverted as u32
    };

    let mut ops = Vec::with_capacity(n_nodes);
    let mut fanin_start = vec![0u32];
    let mut fanin = Vec::new();
    for i in 0..n_nodes {
        let gate = network.gate(i);
        let (op, deps): (Op, Vec<Signal>) = match gate {
            Gate::Buf(s) => (Op::Buf, vec![*s]),
            Gate::Nary(v, t) => (
                match t {
                    NaryType::And => Op::And,
                    NaryType::Or => Op::Or,
                    NaryType::Nand => Op::Nand,
                    NaryType::Nor => Op::Nor,
                    NaryType::Xor => Op::Xor,
                    NaryType::Xnor => Op::Xnor,
                },
                v.to_vec(),
            ),
            Gate::Binary(v, BinaryType::And) => (Op::And, v.to_vec()),
            Gate::Binary(v, BinaryType::Xor) => (Op::Xor, v.to_vec()),
            Gate::Ternary(v, TernaryType::And) => (Op::And, v.to_vec()),
            Gate::Ternary(v, TernaryType::Xor) => (Op::Xor, v.to_vec()),
            Gate::Ternary(v, TernaryType::Mux) => (Op::Mux, v.to_vec()),
            other => fail(&format!("{bench_path}: gate {i} ({other:?}) is not simulated")),
        };
        let encoded: Vec<u32> = deps.iter().map(encode).collect();
        check_statement(&bench_path, i, &statements[i], op, &encoded, n_inputs, n_nodes);
        ops.push(op);
        fanin.extend(encoded);
        fanin_start.push(fanin.len() as u32);
    }

    let n_values = n_inputs + n_nodes + 2;
    let mut counts = vec![0u32; n_values + 1];
    for &f in &fanin {
        counts[(f >> 1) as usize] += 1;
    }
    let mut fanout_start = vec![0u32; n_values + 1];
    for v in 0..n_values {
        fanout_start[v + 1] = fanout_start[v] + counts[v];
    }
    let mut fill = fanout_start.clone();
    let mut fanout = vec![0u32; fanin.len()];
    for node in 0..n_nodes {
        let mut last = u32::MAX;
        for &f in &fanin[fanin_start[node] as usize..fanin_start[node + 1] as usize] {
            let source = (f >> 1) as usize;
            let user = (n_inputs + node) as u32;
            if source as u32 == last {
                continue;
            }
            last = source as u32;
            fanout[fill[source] as usize] = user;
            fill[source] += 1;
        }
    }
    // Duplicate fanins leave unused slots, trimmed here
    let mut compact = Vec::with_capacity(fanout.len());
    let mut compact_start = vec![0u32; n_values + 1];
    for v in 0..n_values {
        let begin = fanout_start[v] as usize;
        let end = fill[v] as usize;
        let mut users: Vec<u32> = fanout[begin..end].to_vec();
        users.sort_unstable();
        users.dedup();
        compact.extend(users);
        compact_start[v + 1] = compact.len() as u32;
    }

    let mut level = Level {
        name: name.to_string(),
        n_inputs,
        n_nodes,
        ops,
        fanin_start,
        fanin,
        fanout_start: compact_start,
        fanout: compact,
        inputs: Vec::new(),
        outputs: Vec::new(),
        sites: Vec::new(),
        critical: Vec::new(),
        chains: Vec::new(),
        feeds: Vec::new(),
        input_index: HashMap::new(),
    };
    read_map(&map_path, &network, &mut level);
    level
}

struct Statement {
    name: String,
    op: String,
    deps: Vec<String>,
}

fn read_statements(path: &str) -> Vec<Statement> {
    let file = File::open(path).unwrap_or_else(|e| fail(&format!("{path}: {e}")));
    let mut statements = Vec::new();
    for line in BufReader::new(file).lines() {
        let line = line.unwrap_or_else(|e| fail(&format!("{path}: {e}")));
        let text = line.trim();
        if text.is_empty() || text.starts_with('#') || !text.contains('=') {
            continue;
        }
        let (name, rest) = text.split_once('=').unwrap();
        let rest = rest.trim();
        let (op, deps) = match rest.split_once('(') {
            Some((op, args)) => (
                op.trim().to_string(),
                args.trim_end_matches(')')
                    .split(',')
                    .map(|s| s.trim().to_string())
                    .filter(|s| !s.is_empty())
                    .collect(),
            ),
            None => (rest.to_string(), Vec::new()),
        };
        statements.push(Statement {
            name: name.trim().to_string(),
            op,
            deps,
        });
    }
    statements
}

/// The reader sorts the gates again; the model is only usable if it kept
/// the order in which the statements were written.
fn check_statement(
    path: &str,
    index: usize,
    statement: &Statement,
    op: Op,
    encoded: &[u32],
    n_inputs: usize,
    n_nodes: usize,
) {
    let bad = |why: &str| -> ! {
        fail(&format!(
            "{path}: gate {index} does not match statement {} = {}({}): {why}; the reader changed the statement order",
            statement.name,
            statement.op,
            statement.deps.join(", ")
        ))
    };
    if statement.name != format!("n{index}") {
        bad("name");
    }
    let const0 = ((n_inputs + n_nodes) as u32) << 1;
    let const1 = ((n_inputs + n_nodes + 1) as u32) << 1;
    let name_of = |text: &str| -> u32 {
        if text == "gnd" {
            const0
        } else if text == "vdd" {
            const1
        } else if let Some(k) = text.strip_prefix('i') {
            k.parse::<u32>().unwrap_or_else(|_| bad("input name")) << 1
        } else if let Some(k) = text.strip_prefix('n') {
            (k.parse::<u32>().unwrap_or_else(|_| bad("node name")) + n_inputs as u32) << 1
        } else {
            bad("signal name")
        }
    };
    let (want_op, want): (Op, Vec<u32>) = match statement.op.as_str() {
        "vdd" => (Op::Buf, vec![const1]),
        "gnd" => (Op::Buf, vec![const0]),
        "BUF" => (Op::Buf, statement.deps.iter().map(|d| name_of(d)).collect()),
        "NOT" => (
            Op::Buf,
            statement.deps.iter().map(|d| name_of(d) ^ 1).collect(),
        ),
        "AND" => (Op::And, statement.deps.iter().map(|d| name_of(d)).collect()),
        "OR" => (Op::Or, statement.deps.iter().map(|d| name_of(d)).collect()),
        "NAND" => (Op::Nand, statement.deps.iter().map(|d| name_of(d)).collect()),
        "NOR" => (Op::Nor, statement.deps.iter().map(|d| name_of(d)).collect()),
        "XOR" => (Op::Xor, statement.deps.iter().map(|d| name_of(d)).collect()),
        "XNOR" => (Op::Xnor, statement.deps.iter().map(|d| name_of(d)).collect()),
        "MUX" => (Op::Mux, statement.deps.iter().map(|d| name_of(d)).collect()),
        _ => bad("gate type"),
    };
    // A constant written as NOT(gnd) reads as one
    let normal = |v: &[u32]| -> Vec<u32> {
        v.iter()
            .map(|&e| {
                if e == const0 | 1 {
                    const1
                } else if e == const1 | 1 {
                    const0
                } else {
                    e
                }
            })
            .collect()
    };
    if want_op != op || normal(&want) != normal(encoded) {
        bad("gate or inputs");
    }
}

fn read_map(path: &str, network: &Network, level: &mut Level) {
    let file = File::open(path).unwrap_or_else(|e| fail(&format!("{path}: {e}")));
    let mut chain_links: HashMap<usize, Vec<Link>> = HashMap::new();
    let mut chain_order = Vec::new();
    for (number, line) in BufReader::new(file).lines().enumerate() {
        let line = line.unwrap_or_else(|e| fail(&format!("{path}: {e}")));
        if line.starts_with('#') || line.trim().is_empty() {
            continue;
        }
        let f: Vec<&str> = line.split_whitespace().collect();
        let bad = || -> ! { fail(&format!("{path}:{}: cannot read {line:?}", number + 1)) };
        match f[0] {
            "level" | "nodes" | "inputs" | "outputs" | "sites" => {
                if f[0] == "nodes" && f[1].parse::<usize>().ok() != Some(level.n_nodes) {
                    fail(&format!("{path}: node count differs from the bench"));
                }
                if f[0] == "inputs" && f[1].parse::<usize>().ok() != Some(level.n_inputs) {
                    fail(&format!("{path}: input count differs from the bench"));
                }
                if f[0] == "outputs" && f[1].parse::<usize>().ok() != Some(network.nb_outputs()) {
                    fail(&format!("{path}: output count differs from the bench"));
                }
            }
            "input" if f.len() == 7 => {
                let role = match f[2] {
                    "pi" => InRole::Pi,
                    "held" => InRole::Held,
                    "xin" => InRole::Xin,
                    "flop" => InRole::Flop,
                    "macro_out" => InRole::MacroOut,
                    "part_out" => InRole::PartOut,
                    _ => bad(),
                };
                level
                    .input_index
                    .insert(f[3].to_string(), level.inputs.len());
                level.inputs.push(Input {
                    role,
                    name: f[3].to_string(),
                    capture: parse_value(f[4]),
                    shift: parse_value(f[5]),
                    generator: f[6].parse().ok(),
                });
            }
            "output" if f.len() == 4 => {
                let role = match f[2] {
                    "po" => OutRole::Po,
                    "next" => OutRole::Next,
                    "part_in" => OutRole::PartIn,
                    "macro_in" => OutRole::MacroIn,
                    "so" => OutRole::ScanOut,
                    _ => bad(),
                };
                let index = level.outputs.len();
                let s = network.output(index);
                let value = if s.is_input() {
                    s.input()
                } else if s.is_var() {
                    level.n_inputs as u32 + s.var()
                } else {
                    fail(&format!("{path}: output {index} is a constant"))
                };
                if s.is_inverted() {
                    fail(&format!("{path}: output {index} is inverted"));
                }
                level.outputs.push(Output {
                    role,
                    name: f[3].to_string(),
                    value,
                });
            }
            "site" if f.len() == 5 => {
                let node = if f[3] == "-" {
                    None
                } else {
                    let n: usize = f[3].parse().unwrap_or_else(|_| bad());
                    Some((level.n_inputs + n) as u32)
                };
                let flags = if f[4] == "-" {
                    Vec::new()
                } else {
                    f[4].split(',').map(|s| s.to_string()).collect()
                };
                level.sites.push(Site {
                    instance: f[1].to_string(),
                    pin: f[2].to_string(),
                    node,
                    flags,
                });
            }
            "critical" if f.len() == 4 => {
                let n: usize = f[1].parse().unwrap_or_else(|_| bad());
                level.critical.push((
                    (level.n_inputs + n) as u32,
                    f[2].to_string(),
                    f[3].to_string(),
                ));
            }
            "chain" if f.len() == 3 => {
                let chain: usize = f[1].parse().unwrap_or_else(|_| bad());
                chain_order.push(chain);
                chain_links.insert(chain, Vec::new());
            }
            "link" if f.len() == 6 => {
                let chain: usize = f[1].parse().unwrap_or_else(|_| bad());
                chain_links
                    .get_mut(&chain)
                    .unwrap_or_else(|| bad())
                    .push(Link {
                        kind: f[3].to_string(),
                        name: f[4].to_string(),
                        detail: f[5].to_string(),
                    });
            }
            "feed" if f.len() == 5 => level.feeds.push(Feed {
                pin: f[1].to_string(),
                kind: f[2].to_string(),
                name: f[3].to_string(),
                parity: f[4] == "1",
            }),
            _ => bad(),
        }
    }
    if level.inputs.len() != level.n_inputs || level.outputs.len() != network.nb_outputs() {
        fail(&format!("{path}: inputs or outputs missing"));
    }
    for chain in chain_order {
        let links = chain_links.remove(&chain).unwrap();
        level.chains.push((chain, links));
    }
}
