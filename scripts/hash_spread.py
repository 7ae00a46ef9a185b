#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hash_spread.py : dense address plans against the table hash
# ----------------------------------------------------------------------------
# Every plan is loaded from its own random bases into an empty table of the
# reference model, through the model's INSERT. A plan passes when no INSERT
# returns FULL, every stored key is found again, and each bank's hash reaches
# at least SPREAD_FLOOR of its buckets. --root runs the check on the sources
# of another tree, for example an older hash.
import argparse
import importlib.util
import os
import random
import subprocess
import sys
import time

BASES = 40
SEED = 0x5350

# A uniform hash gives 1,024 keys about 443 of 512 buckets (standard
# deviation 8), and 8,192 keys all of them.
SPREAD_FLOOR = {1024: 400, 8192: 500}

ENDPOINT, BIND4, BIND6 = 0, 1, 2
MAPPED = 0xFFFF << 32


# ============================================================================
# Entries of interface section 5.1
# ============================================================================
def endpoint(source, vni, tenant=1, ident=1, host=0):
    return source | vni << 128 | tenant << 152 | ident << 162 | host << 172


def bind4(tenant, mac, address, ident=1):
    return mac | address << 48 | tenant << 80 | ident << 90


def bind6(tenant, mac, address, ident=1):
    return mac | address << 48 | tenant << 176 | ident << 186


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def unicast_mac(rng):
    return (rng.getrandbits(48) & ~(1 << 40)) | 1 << 41


# ============================================================================
# Plans
# ============================================================================
def endpoint_vni(rng):
    source = MAPPED | rng.getrandbits(32)
    vni = rng.getrandbits(24)
    return [endpoint(source, wrap(vni + i, 24)) for i in range(1024)]


def endpoint_vni_source6(rng):
    source = rng.getrandbits(128)
    vni = rng.getrandbits(24)
    return [endpoint(source, wrap(vni + i, 24)) for i in range(1024)]


def endpoint_source4(rng):
    source = rng.getrandbits(32)
    vni = rng.getrandbits(24)
    return [endpoint(MAPPED | wrap(source + i, 32), vni) for i in range(1024)]


def endpoint_source6(rng):
    prefix = rng.getrandbits(64) << 64
    host = rng.getrandbits(64)
    vni = rng.getrandbits(24)
    return [endpoint(prefix | wrap(host + i, 64), vni) for i in range(1024)]


def endpoint_vni_and_source4(rng):
    source = rng.getrandbits(32)
    vni = rng.getrandbits(24)
    return [endpoint(MAPPED | wrap(source + i, 32), wrap(vni + i, 24)) for i in range(1024)]


def endpoint_source4_by_vni(rng):
    source = rng.getrandbits(32)
    vni = rng.getrandbits(24)
    return [endpoint(MAPPED | wrap(source + i // 32, 32), wrap(vni + i % 32, 24)) for i in range(1024)]


def bind6_one_tenant(rng):
    address = rng.getrandbits(128)
    mac = unicast_mac(rng)
    tenant = rng.getrandbits(10)
    return [bind6(tenant, wrap(mac + i, 48), wrap(address + i, 128)) for i in range(1024)]


def bind6_addresses_shared_by_32_tenants(rng):
    prefix = rng.getrandbits(64) << 64
    host = rng.getrandbits(64)
    mac = unicast_mac(rng)
    tenant = rng.getrandbits(10)
    return [bind6(wrap(tenant + i // 32, 10), wrap(mac + i, 48), prefix | wrap(host + i % 32, 64))
            for i in range(1024)]


def bind4_one_tenant(rng):
    address = rng.getrandbits(32)
    mac = unicast_mac(rng)
    tenant = rng.getrandbits(10)
    return [bind4(tenant, wrap(mac + i, 48), wrap(address + i, 32)) for i in range(8192)]


def bind4_mac_from_address(rng):
    address = rng.getrandbits(32)
    prefix = unicast_mac(rng) >> 32 << 32
    tenant = rng.getrandbits(10)
    return [bind4(tenant, prefix | wrap(address + i, 32), wrap(address + i, 32)) for i in range(8192)]


def bind4_32_tenants(rng):
    address = rng.getrandbits(32)
    mac = unicast_mac(rng)
    tenant = rng.getrandbits(10)
    return [bind4(wrap(tenant + i // 256, 10), wrap(mac + i, 48), wrap(address + i, 32)) for i in range(8192)]


def bind4_shared_by_32_tenants(rng):
    address = rng.getrandbits(32)
    mac = unicast_mac(rng)
    tenant = rng.getrandbits(10)
    return [bind4(wrap(tenant + i // 256, 10), wrap(mac + i % 256, 48), wrap(address + i % 256, 32))
            for i in range(8192)]


# one key set repeated in consecutive tenants
def repeated(kind, keys, tenants):
    def plan(rng):
        tenant = rng.getrandbits(10)
        mac = unicast_mac(rng)
        if kind == BIND4:
            address = rng.getrandbits(32)
            return [bind4(wrap(tenant + i // keys, 10), wrap(mac + i % keys, 48), wrap(address + i % keys, 32))
                    for i in range(keys * tenants)]
        prefix = rng.getrandbits(64) << 64
        host = rng.getrandbits(64)
        return [bind6(wrap(tenant + i // keys, 10), wrap(mac + i % keys, 48), prefix | wrap(host + i % keys, 64))
                for i in range(keys * tenants)]
    return plan


PLANS = [
    ("endpoint_vni", ENDPOINT, endpoint_vni),
    ("endpoint_vni_source6", ENDPOINT, endpoint_vni_source6),
    ("endpoint_source4", ENDPOINT, endpoint_source4),
    ("endpoint_source6", ENDPOINT, endpoint_source6),
    ("endpoint_vni_and_source4", ENDPOINT, endpoint_vni_and_source4),
    ("endpoint_source4_by_vni", ENDPOINT, endpoint_source4_by_vni),
    ("bind6_one_tenant", BIND6, bind6_one_tenant),
    ("bind6_addresses_shared_by_32_tenants", BIND6, bind6_addresses_shared_by_32_tenants),
    ("bind4_one_tenant", BIND4, bind4_one_tenant),
    ("bind4_mac_from_address", BIND4, bind4_mac_from_address),
    ("bind4_32_tenants", BIND4, bind4_32_tenants),
    ("bind4_shared_by_32_tenants", BIND4, bind4_shared_by_32_tenants),
]

# drawn from a seed of their own, so that the plans above keep their bases
REPEATED = [
    ("bind6_4_keys_in_256_tenants", BIND6, repeated(BIND6, 4, 256)),
    ("bind6_8_keys_in_128_tenants", BIND6, repeated(BIND6, 8, 128)),
    ("bind6_16_keys_in_64_tenants", BIND6, repeated(BIND6, 16, 64)),
    ("bind6_32_keys_in_32_tenants", BIND6, repeated(BIND6, 32, 32)),
    ("bind6_64_keys_in_16_tenants", BIND6, repeated(BIND6, 64, 16)),
    ("bind6_128_keys_in_8_tenants", BIND6, repeated(BIND6, 128, 8)),
    ("bind4_4_keys_in_256_tenants", BIND4, repeated(BIND4, 4, 256)),
    ("bind4_8_keys_in_128_tenants", BIND4, repeated(BIND4, 8, 128)),
    ("bind4_16_keys_in_64_tenants", BIND4, repeated(BIND4, 16, 64)),
    ("bind4_32_keys_in_32_tenants", BIND4, repeated(BIND4, 32, 32)),
    ("bind4_64_keys_in_128_tenants", BIND4, repeated(BIND4, 64, 128)),
    ("bind4_1024_keys_in_8_tenants", BIND4, repeated(BIND4, 1024, 8)),
]


# the problem cases: one tunnel endpoint carrying 1,024 VNIs, and eight
# workloads of one template in 128 consecutive tenants
def reported_endpoint():
    return [endpoint(MAPPED | 0x0AA8C6B8, 0xB8C000 + i) for i in range(1024)]


def reported_bind6():
    return [bind6(53 + i // 8, 0x8A27C7D73DD0 + i % 8, 0x074202F4710FF8173A69DAD58EE50C68 + i % 8)
            for i in range(1024)]


# ============================================================================
# Model driver
# ============================================================================
def build_driver(root, build):
    os.makedirs(build, exist_ok=True)
    binary = os.path.join(build, "hash_spread")
    model = os.path.join(root, "model")
    command = ["g++", "-O2", "-std=c++17", "-I" + model, "-o", binary,
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "hash_spread.cc"),
               os.path.join(model, "vtep_tables.cc"), os.path.join(model, "vtep_model.cc")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("FAIL driver build: %s" % result.stderr.strip()[-2000:])
    return binary


def load_generator(root):
    spec = importlib.util.spec_from_file_location("gen_hash", os.path.join(root, "scripts", "gen_hash.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def generator_index(generator, matrices, table, bank, value):
    name, width, tenant_low = [("ep", 152, None), ("b4", 80, 80), ("b6", 176, 176)][table]
    index = generator.fold(matrices["%s_key%d" % (name, bank)], generator.mix(wrap(value, width), width))
    if tenant_low is None:
        return index
    tenant = (value >> tenant_low) & 0x3FF
    # a generator older than the tenant tables has a tenant matrix
    if not hasattr(generator, "binding_index"):
        return index ^ generator.fold(matrices["%s_tenant%d" % (name, bank)], tenant)
    return generator.binding_index(matrices, name, bank, wrap(value, width), tenant)


# ============================================================================
# Check
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--bases", type=int, default=BASES)
    args = parser.parse_args()
    start = time.time()

    binary = build_driver(args.root, args.build)
    generator = load_generator(args.root)
    matrices = generator.matrices()

    jobs = [("reported_endpoint", ENDPOINT, reported_endpoint()), ("reported_bind6", BIND6, reported_bind6())]
    for seed, plans in ((SEED, PLANS), (SEED + 1, REPEATED)):
        rng = random.Random(seed)
        for base in range(args.bases):
            for name, table, plan in plans:
                jobs.append(("%s/%d" % (name, base), table, plan(rng)))

    feed = []
    for name, table, values in jobs:
        if len(set(values)) != len(values):
            sys.exit("FAIL plan %s repeats a key" % name)
        feed.append("plan %s %d %d" % (name, table, len(values)))
        feed += ["%x" % v for v in values]
    result = subprocess.run([binary], input="\n".join(feed) + "\n", capture_output=True, text=True)
    lines = result.stdout.split("\n")[:-1]
    if result.returncode != 0 or len(lines) != len(jobs):
        sys.exit("FAIL driver: status %d, %d of %d plans: %s" % (
            result.returncode, len(lines), len(jobs), (result.stdout + result.stderr).strip()[-400:]))

    # per plan, over its bases: least buckets used and reached per bank
    failures = []
    summary = {}
    for (name, table, values), line in zip(jobs, lines):
        fields = line.split()
        if len(fields) != 11 or fields[0] != name:
            sys.exit("FAIL driver line not understood: %s" % line)
        used0, used1, hash0, hash1, stashed, full, lost, longest, first0, first1 = map(int, fields[1:])
        expected = [generator_index(generator, matrices, table, bank, values[0]) for bank in (0, 1)]
        if [first0, first1] != expected:
            failures.append("%s: model indices %d %d, generator %d %d" % (name, first0, first1, *expected))
        floor = SPREAD_FLOOR[len(values)]
        if full or lost or min(hash0, hash1) < floor:
            failures.append("%s: %d FULL, %d lost, hash reaches %d and %d buckets (floor %d)" % (
                name, full, lost, hash0, hash1, floor))
        plan = name.split("/")[0]
        row = summary.setdefault(plan, [len(values), 0, 512, 512, 512, 512, 0, 0, 0, 0])
        row[1] += 1
        for k, value in enumerate((used0, used1, hash0, hash1)):
            row[2 + k] = min(row[2 + k], value)
        row[6] = max(row[6], stashed)
        row[7] += full
        row[8] += full > 0
        row[9] = max(row[9], longest)

    print("%-36s %5s %5s %9s %9s %6s %5s %10s %5s" % (
        "plan", "keys", "bases", "used min", "hash min", "stash", "FULL", "FULL bases", "moves"))
    for plan, row in summary.items():
        print("%-36s %5d %5d %4d %4d %4d %4d %6d %5d %10d %5d" % (plan, *row))
    for failure in failures[:40]:
        print("FAIL " + failure)
    if len(failures) > 40:
        print("FAIL ... %d more" % (len(failures) - 40))
    print("%d plans in %.1f s, %d failed" % (len(jobs), time.time() - start, len(failures)))
    if failures:
        sys.exit(1)
    print("PASS hash_spread")


if __name__ == "__main__":
    main()
